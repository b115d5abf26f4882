# Spare clusters of stepping B, sourced by flow/eco.tcl once the fill cells are out

# kinds of spare, with the synthesized cells that count for each
set SPARE_PREFIX spare_
set SPARE_KINDS {
  nand2 sg13g2_nand2_1 {^sg13g2_nand2b?_}
  nor2 sg13g2_nor2_1 {^sg13g2_nor2b?_}
  inv sg13g2_inv_1 {^sg13g2_inv_}
  buf sg13g2_buf_2 {^sg13g2_buf_}
  mux2 sg13g2_mux2_1 {^sg13g2_mux2_}
  a21oi sg13g2_a21oi_1 {^sg13g2_a2[0-9]+oi?_}
  o21ai sg13g2_o21ai_1 {^sg13g2_o2[0-9]+ai?_}
  xor2 sg13g2_xor2_1 {^sg13g2_xn?or2_}
}
set SPARE_FLOP [dict get $SCAN_FLOP_MAP sg13g2_dfrbp_1]
set SPARE_FLOPS 2
set SPARE_TIE sg13g2_tielo
set SPARE_PITCH 175.0
set SPARE_AREA_LIMIT 2.0
set SPARE_REACH 70.0

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# cell counts of the synthesized netlist
set handle [open $::env(SYNTH_NETLIST)]
set netlist_text [read $handle]
close $handle
set netlist_counts [dict create]
foreach {- master} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $netlist_text] {
  dict incr netlist_counts $master
}
unset netlist_text
set kind_counts [dict create]
set counted 0
foreach {kind master pattern} $SPARE_KINDS {
  set count 0
  dict for {name number} $netlist_counts {
    if {[regexp $pattern $name]} {
      incr count $number
    }
  }
  dict set kind_counts $kind $count
  incr counted $count
}
if {$counted == 0} {
  error "no cell of a spare kind in $::env(SYNTH_NETLIST)"
}

# keep-outs: macro halos and the pin channels between facing macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set channel_limit [expr {round(($MACRO_CHANNEL + 2 * $macro_halo) * $dbu)}]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    # second above first, overlapping in x
    set gap [expr {[$b yMin] - [$a yMax]}]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $x1 > $x0} {
      lappend keep_outs [list [expr {$x0 - $halo}] [$a yMax] [expr {$x1 + $halo}] [$b yMin]]
    }
    # second right of first, overlapping in y
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= $channel_limit && $y1 > $y0} {
      lappend keep_outs [list [$a xMax] [expr {$y0 - $halo}] [$b xMin] [expr {$y1 + $halo}]]
    }
  }
}

# rows and the sites that placed cells cover
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# sites under the clock wires on Metal1 and Metal2
# The clock wires stay fixed while the ECO routes, so the pins of a spare under one cannot be
# reached. Other nets' wires there are moved by the router.
set row_y0 [lindex [lsort -integer -index 1 $rows] 0 1]
set site_width [lindex $rows 0 5]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $wire_shape]} {
    if {[$wire_shape isVia]} {
      set via [$wire_shape getTechVia]
      if {$via eq "NULL"} {
        set via [$wire_shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$wire_shape getTechLayer] getName]
    }
    if {$layer ne "Metal1" && $layer ne "Metal2"} {
      continue
    }
    set box [$wire_shape getBox]
    set first [expr {max(0, ([$box yMin] - $row_y0) / $row_height)}]
    set last [expr {([$box yMax] - 1 - $row_y0) / $row_height}]
    for {set r $first} {$r <= $last} {incr r} {
      dict lappend occupied [expr {$row_y0 + $r * $row_height}] \
        [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
    }
  }
}

# grid over the core, centred, with the points in keep-outs or off the rows left out
set core [$block getCoreArea]
set pitch [expr {round($SPARE_PITCH * $dbu)}]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double($pitch)))}]
set lines [expr {max(1, round(([$core yMax] - [$core yMin]) / double($pitch)))}]
set grid_x0 [expr {([$core xMin] + [$core xMax] - ($columns - 1) * $pitch) / 2}]
set grid_y0 [expr {([$core yMin] + [$core yMax] - ($lines - 1) * $pitch) / 2}]
set points {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$grid_x0 + $i * $pitch}]
    set y [expr {$grid_y0 + $j * $pitch}]
    set free 1
    foreach box $keep_outs {
      if {[inside $x $y $box]} {
        set free 0
      }
    }
    set on_row 0
    foreach row $rows {
      if {[inside $x $y $row]} {
        set on_row 1
      }
    }
    if {$free && $on_row} {
      lappend points [list $i $j $x $y]
    }
  }
}
set cluster_count [llength $points]

# cluster content
# Every kind gets one spare, and the mix then grows in the netlist's proportions for as long as the
# spares and their tie cells stay within the area limit.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set tie_area [master_area $SPARE_TIE]
set flop_area [expr {$SPARE_FLOPS * ([master_area $SPARE_FLOP] + $tie_area)}]
set budget [expr {$SPARE_AREA_LIMIT / 100.0 * $cell_area / $cluster_count}]
proc cluster_mix {scale} {
  set mix [dict create]
  foreach {kind master pattern} $::SPARE_KINDS {
    dict set mix $kind [expr {max(1, round($scale * [dict get $::kind_counts $kind] / double($::counted)))}]
  }
  return $mix
}
proc mix_area {mix} {
  set area $::flop_area
  foreach {kind master pattern} $::SPARE_KINDS {
    set area [expr {$area + [dict get $mix $kind] * ([master_area $master] + $::tie_area)}]
  }
  return $area
}
set scale 1
set mix [cluster_mix $scale]
while {[mix_area [cluster_mix [expr {$scale + 1}]]] <= $budget} {
  incr scale
  set mix [cluster_mix $scale]
}
set cluster_area [mix_area $mix]
puts "spare clusters $cluster_count, [format %.1f $cluster_area] um2 each against [format %.1f $budget] um2"

# The cluster's cells go nearest its grid point, the largest first, each with its tie cell on its
# left, into free sites clear of the keep-outs.
proc free_spans {x0 x1 y} {
  set spans [list [list $x0 $x1]]
  set taken {}
  if {[dict exists $::occupied $y]} {
    set taken [dict get $::occupied $y]
  }
  foreach box $::keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y + $::row_height && $by1 > $y} {
      lappend taken [list $bx0 $bx1]
    }
  }
  foreach span $taken {
    lassign $span tx0 tx1
    if {$tx1 <= $x0 || $tx0 >= $x1} {
      continue
    }
    set kept {}
    foreach free $spans {
      lassign $free fx0 fx1
      if {$tx0 > $fx0} {
        lappend kept [list $fx0 [expr {min($fx1, $tx0)}]]
      }
      if {$tx1 < $fx1} {
        lappend kept [list [expr {max($fx0, $tx1)}] $fx1]
      }
    }
    set spans $kept
  }
  return $spans
}

# free spans on the sites of each row near a point: {y orient spans}, spans in whole sites
proc window_spans {cx cy} {
  set reach [expr {round($::SPARE_REACH * $::dbu)}]
  set window {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    if {abs($ry0 + $::row_height / 2 - $cy) > $reach} {
      continue
    }
    set x0 [expr {max($rx0, $cx - $reach)}]
    set x1 [expr {min($rx1, $cx + $reach)}]
    set spans {}
    foreach span [free_spans $x0 $x1 $ry0] {
      lassign $span fx0 fx1
      set fx0 [expr {$rx0 + (($fx0 - $rx0 + $site - 1) / $site) * $site}]
      set fx1 [expr {$rx0 + (($fx1 - $rx0) / $site) * $site}]
      if {$fx1 > $fx0} {
        lappend spans [list $fx0 $fx1]
      }
    }
    lappend window [list $ry0 $orient $site $spans]
  }
  return $window
}

set tie_master [[ord::get_db] findMaster $SPARE_TIE]
set tie_width [$tie_master getWidth]
set items {}
for {set k 0} {$k < $SPARE_FLOPS} {incr k} {
  lappend items [list flop $k $SPARE_FLOP [expr {[[[ord::get_db] findMaster $SPARE_FLOP] getWidth] + $tie_width}]]
}
foreach {kind master pattern} $SPARE_KINDS {
  for {set k 0} {$k < [dict get $mix $kind]} {incr k} {
    lappend items [list $kind $k $master [expr {[[[ord::get_db] findMaster $master] getWidth] + $tie_width}]]
  }
}
set items [lsort -integer -decreasing -index 3 $items]

set spare_cells {}
set spare_kind_totals [dict create]
set spare_table [open $reports/spares.tsv w]
puts $spare_table "cluster\tcolumn\tline\tgrid_x\tgrid_y\tkind\tname\tmaster\tx\ty\torient"
set index 0
foreach point $points {
  lassign $point column line gx gy
  set cluster [format "%sc%03d" $SPARE_PREFIX $index]
  set window [window_spans $gx $gy]
  foreach item $items {
    lassign $item kind k master_name width
    set best {}
    foreach row_index [lsearch -all $window *] {
      lassign [lindex $window $row_index] y orient site spans
      foreach span_index [lsearch -all $spans *] {
        lassign [lindex $spans $span_index] fx0 fx1
        if {$fx1 - $fx0 < $width} {
          continue
        }
        set x [expr {$fx0 + round(($gx - $width / 2 - $fx0) / double($site)) * $site}]
        set x [expr {min(max($x, $fx0), $fx1 - $width)}]
        set distance [expr {abs($x + $width / 2 - $gx) + abs($y + $row_height / 2 - $gy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_index $span_index $x $y $orient]
        }
      }
    }
    if {$best eq ""} {
      error "no free sites for $kind $k of $cluster near ([expr {$gx / double($dbu)}], [expr {$gy / double($dbu)}])"
    }
    lassign $best distance row_index span_index x y orient
    set row [lindex $window $row_index]
    lassign [lindex $row 3 $span_index] fx0 fx1
    set split {}
    if {$x > $fx0} {
      lappend split [list $fx0 $x]
    }
    if {$x + $width < $fx1} {
      lappend split [list [expr {$x + $width}] $fx1]
    }
    lset window $row_index 3 [lreplace [lindex $row 3] $span_index $span_index {*}$split]

    # Every input of a spare is tied low by a tie cell of its own. The flip-flops are so held in
    # reset, with their outputs at 0 from power-up and no edge on their clock or scan pins.
    set name ${cluster}_${kind}_$k
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set net [odb::dbNet_create $block ${name}_tied]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $tie setOrient $orient
    $tie setLocation $x $y
    $inst setOrient $orient
    $inst setLocation [expr {$x + $tie_width}] $y
    foreach cell [list $tie $inst] {
      $cell setPlacementStatus LOCKED
      $cell setDoNotTouch 1
      lappend spare_cells $cell
    }
    dict incr spare_kind_totals $kind
    puts $spare_table [join [list $index $column $line [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] \
      $kind $name $master_name [expr {($x + $tie_width) / double($dbu)}] [expr {$y / double($dbu)}] $orient] \t]
  }
  incr index
}
close $spare_table

# spare report
set spare_area 0.0
foreach cell $spare_cells {
  set master [$cell getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spare_share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
set report [open $reports/spares.rpt w]
puts $report "grid pitch $SPARE_PITCH um, $columns x $lines points, $cluster_count clusters outside macro halos and channels"
puts $report "spares and tie cells [llength $spare_cells], [format %.1f $spare_area] um2, [format %.2f $spare_share]% of the cell area"
puts $report "one $SPARE_TIE for each spare, tying all its inputs low; flip-flops held in reset"
puts $report [format "%-6s %-16s %12s %12s %8s" kind master netlist per_cluster total]
puts $report [format "%-6s %-16s %12s %12d %8d" flop $SPARE_FLOP - $SPARE_FLOPS [dict get $spare_kind_totals flop]]
foreach {kind master pattern} $SPARE_KINDS {
  puts $report [format "%-6s %-16s %12d %12d %8d" $kind $master [dict get $kind_counts $kind] [dict get $mix $kind] \
    [dict get $spare_kind_totals $kind]]
}
close $report
puts "spares [llength $spare_cells] with their tie cells in $cluster_count clusters, [format %.2f $spare_share]% of the cell area"
