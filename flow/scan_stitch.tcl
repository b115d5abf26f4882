# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_cells [dict values [dict create {*}$SCAN_FLOP_MAP]]
set chain_clocks $SCAN_CHAIN_CLOCKS

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  global clock_cache
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_cache($name)]} {
      set port $clock_cache($name)
      break
    }
    lappend seen $name
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    set clock_cache($name) $port
  }
  return $port
}

proc output_net {block inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $output connect $net
  }
  return $net
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $chain_clocks} {
      error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    dict set domain $inst $port
    lappend flops $inst
  }
}

# A flop whose output only feeds the D pin of another flop of its domain stays in front of it, so no
# chain ends on the first stage of a synchronizer and shift registers keep their order.
set successor [dict create]
set predecessor [dict create]
foreach inst $flops {
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL" && [[$inverted getNet] getITermCount] > 1} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $next]
      && [dict get $domain $next] eq [dict get $domain $inst] && ![dict exists $predecessor $next]} {
    dict set successor $inst $next
    dict set predecessor $next $inst
  }
}

# sequences of flops that stay together, placed by their first flop
set heads {}
foreach inst $flops {
  if {![dict exists $predecessor $inst]} {
    lappend heads $inst
  }
}
set taken [dict create]
foreach start [concat $heads $flops] {
  if {[dict exists $taken $start]} {
    continue
  }
  set sequence {}
  set inst $start
  while {$inst ne "" && ![dict exists $taken $inst]} {
    dict set taken $inst 1
    lappend sequence $inst
    set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : ""}]
  }
  lassign [[lindex $sequence 0] getLocation] x y
  dict lappend by_domain [dict get $domain $start] [list $x $y $sequence]
}

proc flop_count {items} {
  set count 0
  foreach item $items {
    incr count [llength [lindex $item 2]]
  }
  return $count
}

# Serpentine through bands, up one half of the strip and down the other, so a chain starts and ends in the south.
proc serpentine {items upward} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  # a band about sqrt(3 / density) high keeps the walk short
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $items]), 1.0)}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(([lindex $item 1] - $bottom) / $band)}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc split_by_count {items parts} {
  set items [lsort -real -index 0 $items]
  set total [flop_count $items]
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach item $items {
    lappend group $item
    incr count [llength [lindex $item 2]]
    if {$part < $parts && $count >= $total * $part / $parts} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  while {[llength $groups] < $parts} {
    lappend groups {}
  }
  return $groups
}

# chains of each domain in strips from west to east
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  if {![dict exists $by_domain $clock]} {
    error "no scan flops on $clock"
  }
  set strips [split_by_count [dict get $by_domain $clock] [llength $indices]]
  foreach index $indices strip $strips {
    lassign [split_by_count $strip 2] west east
    set order {}
    foreach item [concat [serpentine $west 1] [serpentine $east 0]] {
      lappend order {*}[lindex $item 2]
    }
    dict set chains $index $order
  }
}

# stitch
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pin_targets {}
foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  if {[llength $order] == 0} {
    error "scan chain $index is empty"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $block $inst]
  }

  # The scan output was tied low until now.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [$old getBTermCount] == 0} {
    set driver [$old getFirstOutput]
    if {[$old getITermCount] <= 1} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  lappend pin_targets $scan_in [lindex $order 0] $scan_out [lindex $order end]
  puts "scan chain $index: [llength $order] flops on [dict get $domain [lindex $order 0]]"
}

# Scan pins go on the south edge beneath their chain's ends, east of the register port and two tracks
# clear of every other pin, unless the floorplan has placed them from the pin table.
if {$::PIN_TABLE ne ""} {
  puts "scan pins: kept at the positions of $::PIN_TABLE"
  set pin_targets {}
}
set pitch [expr {2 * round(0.48 * $dbu)}]
set floor [expr {round(([lindex $core_area 0] + $SOUTHWEST_PIN_SPAN + 10) * $dbu)}]
proc crowded {x taken pitch} {
  foreach used $taken {
    if {abs($used - $x) < $pitch} {
      return 1
    }
  }
  return 0
}

set taken {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin] && ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach {port inst} $pin_targets {
  lassign [$inst getLocation] x y
  set x [expr {max($x, $floor) / ($pitch / 2) * ($pitch / 2)}]
  while {[crowded $x $taken $pitch]} {
    incr x $pitch
  }
  lappend taken $x
  place_pin -pin_name [$port getName] -layer $IO_PLACER_V -location [list [expr {$x / double($dbu)}] 0] \
    -force_to_die_boundary
}
