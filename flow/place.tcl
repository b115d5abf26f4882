# FLOORPLAN_DB: floorplan database, with the floorplan's plan beside it
# SDC_FUNC: functional constraints
# RESULTS_DIR: placement folder, which gets the reports
# PLACED_DEF: placed layout, RESULTS_DIR/placed.def if not given
# PLACED_NETLIST: placed netlist, RESULTS_DIR/DESIGN_NAME.v if not given
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir/reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$out_dir/placed.def"}]
set placed_netlist [expr {[info exists ::env(PLACED_NETLIST)] ? $::env(PLACED_NETLIST) : "$out_dir/$DESIGN_NAME.v"}]
source [file dirname $::env(FLOORPLAN_DB)]/floorplan_plan.tcl

# design at the slow corner, ideal clocks
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
source $PLATFORM_DIR/setRC.tcl
set_timing_derate -early $TIMING_DERATE_EARLY
set_timing_derate -late $TIMING_DERATE_LATE
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# tie cells
# Every tied pin gets a tie cell of its own beside it. The registers without a reset share one tie
# net from synthesis, which repair would otherwise stretch over the die on buffers that the
# router's timer ignores, since the net never switches, and the sign-off does not. This comes before
# the first global placement, whose timing-driven buffering would already split the tie nets.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# The test controls and the reset synchronizers' outputs get designed trees once their loads are
# placed, so the placer's own buffering leaves their nets alone.
source $flow_dir/control_trees.tcl
foreach {name net} [control_nets] {
  $net setDoNotTouch 1
}

# A layout may hold the code history and the tap multiplexers in a fence of their own.
if {[info exists HISTORY_FENCE_DENSITY]} {
  source $flow_dir/history_fence.tcl
}

# first global placement
set pad $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY -pad_left $pad -pad_right $pad
# The first placement spreads registers along long late paths, and on a dense die the incremental
# placement below took some of them back by up to 1,900 um, away from the control-tree buffers and
# the scan neighbours chosen between the two. A layout may therefore settle the placement once more
# before both are chosen.
if {[info exists PLACE_SETTLE] && $PLACE_SETTLE} {
  global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY \
    -pad_left $pad -pad_right $pad
}
write_db $out_dir/global.odb
write_def $out_dir/global.def

# scan chains and control trees, then placement again around them
# On the derivative's die some registers still moved by up to 1,700 um in that last placement, so
# its trees are built after it, from where their loads end, and the legalizer places their buffers.
set trees_after_placement [expr {[info exists CONTROL_TREES_AFTER_PLACEMENT] && $CONTROL_TREES_AFTER_PLACEMENT}]
source $flow_dir/scan_stitch.tcl
if {!$trees_after_placement} {
  foreach {name net} [control_nets] {
    build_tree $net $name
  }
}
global_placement -incremental -timing_driven -routability_driven -density $PLACE_DENSITY \
  -pad_left $pad -pad_right $pad
if {$trees_after_placement} {
  foreach {name net} [control_nets] {
    build_tree $net $name
  }
}

# The legalizer would clear the room for stepping B of every cell, so the partial blockages end with
# global placement and the room stays as the placer left it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
if {[info exists history_region]} {
  odb::dbGroup_destroy $history_group
  odb::dbRegion_destroy $history_region
}

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Area recovery: cells on paths with slack to spare are sized down, where a layout asks for it.
# the buffers that stand at the ports
proc port_buffers {} {
  set cells {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf* [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# The port buffers are kept as built, and the control trees stay untouched as always.
if {[info exists AREA_RECOVERY_PERCENT] && $AREA_RECOVERY_PERCENT > 0} {
  set kept [port_buffers]
  set_dont_touch $kept
  report_design_area
  repair_timing -recover_power $AREA_RECOVERY_PERCENT -setup_margin $AREA_RECOVERY_SETUP_MARGIN
  report_design_area
  unset_dont_touch $kept
}

# A layout can keep its port buffers from the later repairs, which may take out a buffer that the
# placer's timing repair put at a port in place of the port's own.
if {[info exists KEEP_PORT_BUFFERS] && $KEEP_PORT_BUFFERS} {
  set_dont_touch [port_buffers]
}

# legal placement
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
improve_placement

# Annealing stretches a few nets past the slew limit, so they are repaired once more.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at the slow corner before the clock tree
estimate_parasitics -placement
set reports $out_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
set summary [open $reports/place_summary.rpt]
puts [read $summary]
close $summary
check_setup -verbose > $reports/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $reports/place_constraint_gaps.rpt

write_db [file rootname $placed_def].odb
write_def $placed_def
write_verilog $placed_netlist

# congestion estimate from a global route, which is not kept
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# The step fails, after writing its results, on an endpoint that no constraint times. Inputs without a
# delay are left to the full check_setup report, because the resets are bounded by set_max_delay.
if {[file size $reports/place_constraint_gaps.rpt] > 0} {
  error "the constraints leave gaps, see $reports/place_constraint_gaps.rpt"
}
