# ROUTE_DB: routed stepping-A database
# SDC_FUNC_B, SDC_SHIFT_B: stepping-B constraints of the functional and scan shift modes
# FAST_LIB_FILES: fast corner libraries
# FLOORPLAN_PLAN: plan of the floorplan, with the room kept for stepping B
# SYNTH_NETLIST: synthesized netlist, whose cell counts give the spares' mix
# ECO_HOOKS: the router's own commands under neutral names
# RESULTS_DIR: ECO folder, which gets the layout, the parasitics and the reports
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_report.tcl
source $flow_dir/corners.tcl
source $::env(ECO_HOOKS)
source $::env(FLOORPLAN_PLAN)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set started [clock seconds]
set times [open $reports/eco_times.rpt w]
proc step_done {name} {
  puts $::times [format "%-28s %6d s" $name [expr {[clock seconds] - $::started}]]
  flush $::times
}

# design in both modes at both corners
foreach lib [concat $SLOW_LIB_FILES $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)
source $PLATFORM_DIR/setRC.tcl
kit_cut_resistance $TECH_LEF
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set EXTRACT_RULES $PLATFORM_DIR/rcx_patterns.rules
set ANTENNA_DIODE_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# parasitics of the stepping-A layout
set before_dir $out_dir/before
file mkdir $before_dir
eco_write_parasitics $before_dir $EXTRACT_RULES
set MODES {func shift}
foreach mode $MODES {
  set_mode $mode
}
eco_read_parasitics $before_dir
set SCENES {}
foreach mode $MODES {
  foreach {corner libs} [list slow $SLOW_LIB_FILES fast $::env(FAST_LIB_FILES)] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
    lappend SCENES ${mode}_$corner
  }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC_B)
read_sdc -mode shift $::env(SDC_SHIFT_B)
# The port loads of the constraints are timed right only once the parasitics are read again.
eco_read_parasitics $before_dir
step_done "stepping-A timing"

# violations before
# Hold is tabled down to the ECO's hold margin. Delay cells go where hold has less than this at
# 60 ps of uncertainty, which is where the shift chains and the SRAM inputs and read paths stand.
set ECO_HOLD_MARGIN 0.03
eco_write_tables $reports/before $SCENES $MODES $ECO_HOLD_MARGIN
set before_setup [dict create]
foreach scene $SCENES {
  dict set before_setup $scene [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
}
step_done "tables before"

# stepping-A cells and wiring
set start_wiring_faults [check_eco_wiring]
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $FILL_CELLS [[$inst getMaster] getName]] < 0} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# marks of stepping A
# Marks that stepping A left on its designed test-control and reset trees are lifted, since the
# ECO may size and buffer those like any other signal net. Only the parts frozen below keep one.
set released 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr released
  }
}
puts "dont_touch marks of stepping A lifted $released"

# frozen clock trees, registers, clock gates, SRAMs and tie cells
# The router moves sound wires of other nets to make way for new ones, and only fixed wires stay
# where they are, so the clock nets' wires are fixed until the layout is written.
set clock_nets {}
set clock_wire_types {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_wire_types $net [$net getWireType]
    $net setWireType FIXED
    lappend clock_nets [$net getName]
  }
}
set frozen 0
foreach inst [$block getInsts] {
  set keep [regexp "$ECO_REGISTER_PATTERN|^sg13g2_tie" [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set keep 1
    }
  }
  if {$keep} {
    $inst setDoNotTouch 1
    incr frozen
  }
}
puts "frozen instances $frozen"
keep_logic_in_repairs

# edits from here are routed incrementally
remove_fillers
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# broadcast nets split
# A net over the slew limit whose driver is frozen (a register of the residual broadcast or the code
# history, mostly) keeps its near loads, and a buffer takes the far ones. The buffer stands in the
# room that the floorplan left for stepping B where that room lies near the driver, else beside
# the driver.
set SPLIT_BUFFER sg13g2_buf_4
set SPLIT_REACH 100.0
set ROOM_REACH 150.0
proc room_point {x y} {
  set best {}
  foreach box $::room_regions {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
    set py [expr {min(max($y, $y0 + 5.0), $y1 - 5.0)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $px $py $distance]
    }
  }
  return $best
}
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set split_count 0
set split_in_room 0
proc split_far_loads {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} {
    return
  }
  lassign [iterm_point $driver] x y
  set far {}
  set frozen_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_point $iterm] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $::SPLIT_REACH} {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend frozen_loads [$iterm getInst]
      }
    }
  }
  if {[llength $far] == 0} {
    return
  }
  lassign [room_point $x $y] room_x room_y distance
  if {$distance <= $::ROOM_REACH} {
    set x $room_x
    set y $room_y
    incr ::split_in_room
  }
  # A frozen register among the loads is released for the insertion alone, because the buffer
  # changes only the net at its pin, not the register.
  foreach inst $frozen_loads {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell $::SPLIT_BUFFER -load_pins [get_pins $far] -location [list $x $y] \
    -buffer_name eco_split_$::split_count -net_name eco_split_$::split_count
  foreach inst $frozen_loads {
    $inst setDoNotTouch 1
  }
  incr ::split_count
}
set slew_table [open $reports/before/slew.tsv]
set split_nets [dict create]
gets $slew_table
while {[gets $slew_table line] >= 0} {
  dict set split_nets [lindex [split $line \t] 2] 1
}
close $slew_table
foreach name [dict keys $split_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    split_far_loads $net
  }
}
puts "broadcast splits $split_count, $split_in_room in the room for stepping B"
step_done "broadcast splits"

# slew and load
# The repair sees the tie-offs and the test controls as the sign-off does. The margin covers the
# difference between the router's extraction and the sign-off's, and the new routes of the nets
# that this step changes.
set ECO_SLEW_MARGIN 10
set lifted [eco_lift_constants $MODES]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_SLEW_MARGIN
eco_restore_constants $lifted
step_done "slew repair"

# hold
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN {*}[repair_in_place_options] {*}[hold_missed_only_options]
step_done "hold repair"

# setup
# Setup is repaired by sizing and buffering only where a scene lost slack against stepping A and
# is under the margin.
set ECO_SETUP_MARGIN 0.05
set lost {}
foreach scene $SCENES {
  set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
  puts "setup $scene before [format %.3f [dict get $before_setup $scene]] now [format %.3f $worst]"
  if {$worst < [dict get $before_setup $scene] && $worst < $ECO_SETUP_MARGIN} {
    lappend lost $scene
  }
}
if {[llength $lost] > 0} {
  puts "setup lost in $lost"
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal {*}[repair_in_place_options]
}
step_done "setup repair"

# spare clusters, held like the stepping-A cells until the layout is written
source $flow_dir/spares.tcl
step_done "spares"

# antenna diodes at the SRAMs
# The stepping-A rule holds for the nets that the ECO made: a diode beside every SRAM input and
# beside every gate that an SRAM output drives.
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE_CELL]
set diode_count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master eco_sram_antenna_$::diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diode_count
}
proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::diode_master} {
      lappend diodes [$iterm getInst]
    }
  }
  return $diodes
}
proc near_diode {diodes inst} {
  set box [$inst getBBox]
  foreach diode $diodes {
    set location [$diode getLocation]
    if {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin]) < 20 * $::dbu} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set diodes [net_diodes $net]
    if {[$iterm isInputSignal] && [llength $diodes] == 0} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] - 4 * $dbu}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![string match RM_IHPSG13_* [[$gate getMaster] getName]] &&
            [$gate getMaster] ne $diode_master && ![near_diode $diodes $gate]} {
          set box [$gate getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "sram antenna diodes added $diode_count"
global_connect

# legal placement with the stepping-A cells held
# Unchanged cells are locked, so that only new and resized cells find their places. They stay
# locked through routing and fill, and get their status back before the layout is written.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "held cells [llength $held]"
detailed_placement
check_placement -verbose
step_done "legal placement"

# nets to route again
set added 0
set spares_added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $SPARE_PREFIX* $name]} {
    incr spares_added
  } elseif {![dict exists $start_cells $name]} {
    incr added
  } else {
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "cells added $added, spares with their tie cells $spares_added, resized $resized, moved $moved, nets to route again [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
repair_antennas $ANTENNA_DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN {*}[antenna_repair_options]
detailed_placement
step_done "global route"

# detailed route
set DETAILED_ROUTE_TIME_LIMIT 3600
set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1 {*}[eco_route_options $clock_nets]]
detailed_route {*}$route_args -output_drc $reports/eco_drt.rpt
set left [count_route_violations $reports/eco_drt_check.rpt]
if {$left > 0} {
  puts "detailed route left $left violations, mending"
  mend_eco_routing
}
step_done "detailed route"

# antennas of the rerouted nets
# Long rerouted nets can break the antenna rule again, so the repair and the route are repeated
# until the check is clean, at most three times.
for {set round 0} {$round < 3} {incr round} {
  set antenna_nets [check_antennas -report_file $reports/eco_antenna_$round.rpt]
  if {$antenna_nets == 0} {
    break
  }
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas $ANTENNA_DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN {*}[antenna_repair_options]
  detailed_placement
  detailed_route {*}$route_args -output_drc $reports/eco_drt_antenna_$round.rpt
}
# The router leaves some rings of wire, which it does not count as violations. Those that the ECO
# added are opened again.
if {[check_eco_wiring] > $start_wiring_faults} {
  mend_eco_routing
}
step_done "antennas"

# fill cells, without decap, which breaks the kit's rule M1.b
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
set left [count_route_violations $reports/eco_drt_final.rpt]
puts "router violations after fill $left"
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
set wiring_faults [check_eco_wiring]
foreach inst [concat $held $spare_cells] {
  $inst setPlacementStatus PLACED
}
foreach {net type} $clock_wire_types {
  $net setWireType $type
}
step_done "fill"

# layout, netlist and parasitics
write_db $out_dir/eco.odb
write_def $out_dir/routed.def
write_verilog $out_dir/$DESIGN_NAME.v
eco_write_parasitics $out_dir $EXTRACT_RULES
eco_read_parasitics $out_dir
file delete {*}[glob -nocomplain $before_dir/*.spef]
step_done "layout written"

# violations after
eco_write_tables $reports/after $SCENES $MODES $ECO_HOLD_MARGIN
set in_room 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match $SPARE_PREFIX* [$inst getName]] ||
      [lsearch -exact $FILL_CELLS [[$inst getMaster] getName]] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $room_regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
      incr in_room
      break
    }
  }
}
set summary [open $reports/eco_summary.rpt w]
puts $summary "new cells in the room for stepping B $in_room"
puts $summary "broadcast splits $split_count, $split_in_room in the room for stepping B"
puts $summary "sram antenna diodes added $diode_count"
puts $summary "cells added $added, resized $resized, moved $moved (before routing)"
puts $summary "spares with their tie cells $spares_added in $cluster_count clusters, [format %.2f $spare_share]% of the cell area"
puts $summary "router violations after fill $left"
puts $summary "antenna violations $antenna_nets"
puts $summary "wiring faults $wiring_faults, stepping A $start_wiring_faults"
close $summary
report_checks -scenes [lindex $SCENES 0] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup_paths.rpt
report_checks -scenes [lindex $SCENES 1] -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -digits 3 > $reports/eco_hold_paths.rpt
step_done "tables after"
close $times

# The stage fails, after writing its results, on a layout that the router's checks do not pass.
if {$left > 0 || $antenna_nets > 0} {
  error "the ECO layout has $left router violations and $antenna_nets antenna violations"
}
