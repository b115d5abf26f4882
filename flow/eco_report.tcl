# Violation tables of the stepping-B ECO, written before and after the edits for scripts/eco_classes.py

# buffers and inverters that a net's source and sinks are traced through, and registers, clock
# gates and SRAMs, where a cone of logic ends
set ECO_REPEATER_PATTERN {^sg13g2_(buf|inv|dlygate)}
set ECO_REGISTER_PATTERN {^sg13g2_(s?df|dl[lh]|slgcp|lgcp)|^RM_IHPSG13_}
set ECO_HISTORY_PATTERN {u_code_gen.chain*}

proc eco_is_repeater {inst} {
  regexp $::ECO_REPEATER_PATTERN [[$inst getMaster] getName]
}

# The cell or port that a net carries, found back through buffers and inverters.
proc eco_net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] port]
        }
      }
      return [list none none]
    }
    set inst [$driver getInst]
    if {![eco_is_repeater $inst]} {
      return [list [$inst getName] [[$inst getMaster] getName]]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return [list [$inst getName] [[$inst getMaster] getName]]
    }
    set net $input
  }
  return [list [$inst getName] [[$inst getMaster] getName]]
}

# Kinds of pins that a net reaches through buffers and inverters, as kind=count words.
proc eco_net_sinks {net} {
  set counts [dict create]
  set queue [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue] && [dict size $seen] < 5000} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[eco_is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      if {[string match sg13g2_slgcp* $master]} {
        set kind clock_gate
      } elseif {[string match RM_IHPSG13_* $master]} {
        set kind sram
      } elseif {[string match sg13g2_antennanp $master]} {
        set kind diode
      } elseif {$pin in {RESET_B SCE SCD}} {
        set kind $pin
      } elseif {[string match sg13g2_*df* $master]} {
        set kind flop
      } else {
        set kind logic
      }
      dict incr counts $kind
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr counts port
      }
    }
  }
  set words {}
  dict for {kind count} $counts {
    lappend words $kind=$count
  }
  return [join $words ,]
}

# Nets of the logic that the outputs of the named registers feed, up to the next registers. For
# the code history these are the chain and the lanes' tap multiplexers.
proc eco_cone_nets {pattern} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set cone [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $cone [$net getName]]} {
      continue
    }
    dict set cone [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp $::ECO_REGISTER_PATTERN [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

# history when the net lies in the cone, select when it steers a gate of the cone
proc eco_cone_role {net cone} {
  if {[dict exists $cone [$net getName]]} {
    return history
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp $::ECO_REGISTER_PATTERN [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      set other [$input getNet]
      if {[$input isInputSignal] && $other ne "NULL" && [dict exists $cone [$other getName]]} {
        return select
      }
    }
  }
  return none
}

proc eco_find_iterm {name} {
  if {[catch {sta::find_pin $name} pin] || $pin eq "NULL" || $pin eq ""} {
    return "NULL"
  }
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq ""} {
    return "NULL"
  }
  return $iterm
}

# The sign-off judges slew on constant nets too, where the timer here reads none: the tie-offs
# (registers without a reset have their reset pins tied, through repeaters where they lie far) and
# the test controls under case analysis. For the slew check and its repair the tie cells are
# unhooked and the case analysis of the test controls lifted, and both are put back afterwards.
set ECO_TEST_CONTROLS {scan_en test_mode}

proc eco_lift_constants {modes} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set frozen [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ties $iterm [$iterm getNet]
          $iterm disconnect
        }
      }
      $inst setDoNotTouch $frozen
    }
  }
  set cases {}
  foreach mode $modes {
    set_mode $mode
    foreach name $::ECO_TEST_CONTROLS {
      set port [get_ports $name]
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend cases $mode $name $value
        unset_case_analysis $port
      }
    }
  }
  return [list $ties $cases]
}

proc eco_restore_constants {lifted} {
  lassign $lifted ties cases
  foreach {iterm net} $ties {
    set inst [$iterm getInst]
    set frozen [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $frozen
  }
  foreach {mode name value} $cases {
    set_mode $mode
    set_case_analysis $value [get_ports $name]
  }
}

# pins over their slew limit, one line each, with the source and sinks of the pin's net
proc eco_write_slew {file scenes modes} {
  set block [ord::get_db_block]
  set lifted [eco_lift_constants $modes]
  set found {}
  foreach scene $scenes {
    with_output_to_variable text [list report_check_types -scenes $scene -max_slew -violators -digits 4]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend found $scene $pin $slew $limit
      }
    }
  }
  eco_restore_constants $lifted

  set out [open $file w]
  puts $out [join {scene pin net slew limit source source_master sinks history} \t]
  set known [dict create]
  set cone [eco_cone_nets $::ECO_HISTORY_PATTERN]
  foreach {scene pin slew limit} $found {
    set iterm [eco_find_iterm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $pin]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL"} {
      puts $out [join [list $scene $pin none $slew $limit none none {} none] \t]
      continue
    }
    set name [$net getName]
    if {![dict exists $known $name]} {
      dict set known $name [concat [eco_net_source $net] [list [eco_net_sinks $net] [eco_cone_role $net $cone]]]
    }
    puts $out [join [concat [list $scene $pin $name $slew $limit] [dict get $known $name]] \t]
  }
  close $out
}

proc eco_pin_master {pin} {
  set name [get_full_name $pin]
  set iterm [eco_find_iterm $name]
  if {$iterm eq "NULL"} {
    return port
  }
  return [[[$iterm getInst] getMaster] getName]
}

# hold checks under the margin, one line an endpoint, with the path's startpoint
proc eco_write_hold {file scenes margin} {
  set out [open $file w]
  puts $out [join {scene endpoint endpoint_master startpoint startpoint_master slack} \t]
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set startpoint [get_property $end startpoint]
      puts $out [join [list $scene [get_full_name $endpoint] [eco_pin_master $endpoint] \
        [get_full_name $startpoint] [eco_pin_master $startpoint] \
        [format %.4f [get_property $end slack]]] \t]
    }
  }
  close $out
}

# worst and total slack and failing endpoints of each scene, and the electrical limits with the
# constants lifted
proc eco_write_timing {file scenes modes} {
  set out [open $file w]
  puts $out [join {scene check wns tns failing} \t]
  foreach scene $scenes {
    set handle [sta::find_scene $scene]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e9 * [sta::worst_slack_scene $handle $side]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $handle $side]}]
      set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1]]
      puts $out [join [list $scene $check [format %.4f $worst] [format %.4f $total] $failing] \t]
    }
  }
  set lifted [eco_lift_constants $modes]
  foreach scene $scenes {
    foreach kind {max_slew max_capacitance max_fanout} {
      with_output_to_variable text [list report_check_types -scenes $scene -$kind -digits 4]
      set worst {}
      regexp -line {^\s*\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> worst
      with_output_to_variable text [list report_check_types -scenes $scene -$kind -violators]
      puts $out [join [list $scene $kind $worst {} [regexp -all -line {\(VIOLATED\)} $text]] \t]
    }
  }
  eco_restore_constants $lifted
  close $out
}

# every placed instance, to count what the ECO added, resized and moved
proc eco_write_cells {file} {
  set out [open $file w]
  puts $out [join {name master x y orient status} \t]
  foreach inst [[ord::get_db_block] getInsts] {
    set location [$inst getLocation]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] \
      [$inst getOrient] [$inst getPlacementStatus]] \t]
  }
  close $out
}

proc eco_write_tables {dir scenes modes hold_margin} {
  file mkdir $dir
  eco_write_timing $dir/timing.tsv $scenes $modes
  eco_write_slew $dir/slew.tsv $scenes $modes
  eco_write_hold $dir/hold.tsv $scenes $hold_margin
  eco_write_cells $dir/cells.tsv
}

# Parasitics as the sign-off takes them: one extraction, its capacitance scaled by 1.12 for the slow
# corner and 0.88 for the fast one through the SPEF's unit line.
set ECO_CORNER_SCALES {slow 1.12 fast 0.88}

proc eco_write_parasitics {dir rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $dir/routed.spef
  foreach {corner scale} $::ECO_CORNER_SCALES {
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $dir/routed.spef > $dir/${::DESIGN_NAME}_$corner.spef
  }
}

proc eco_read_parasitics {dir} {
  foreach {corner scale} $::ECO_CORNER_SCALES {
    read_spef -name $corner $dir/${::DESIGN_NAME}_$corner.spef
  }
}
