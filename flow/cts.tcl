# PLACED_DEF: placed layout, whose database beside it is read
# SDC_FUNC: functional constraints
# FAST_LIB_FILES: fast corner libraries
# RESULTS_DIR: clock tree folder, which gets the reports
# NUM_CORES: threads, 4 if not given
# CTS_HOOKS: the router's own options of the tree builder
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $::env(CTS_HOOKS)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# design at both corners
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db [file rootname $::env(PLACED_DEF)].odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
source $PLATFORM_DIR/setRC.tcl
kit_cut_resistance $TECH_LEF
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# clock trees
set CTS_ROOT_BUFFER sg13g2_buf_16
set CTS_BUFFERS [expr {[info exists CLOCK_TREE_BUFFERS] ? $CLOCK_TREE_BUFFERS : {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}]
set CTS_NDR [expr {[info exists CLOCK_TREE_NDR] ? $CLOCK_TREE_NDR : "root_only"}]
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW [expr {[info exists CLOCK_TREE_MAX_SKEW] ? $CLOCK_TREE_MAX_SKEW : 0.15}]
# The kit's fanout limit of 8 binds the tree too, so leaf clusters take at most 8 sinks. The skew
# bound keeps the SRAM clock pins in line with the registers and leaves room for routing: at 0.25 ns
# the arrivals spread over 0.42 ns at global route, and 0.67 ns with the derates. No buffer
# distance is given, because with one (150 or 500 um) the tree came out deeper and later.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}[bounded_skew_options $CTS_MAX_SKEW] -apply_ndr $CTS_NDR

# SRAM clock advance
# The antenna buffers sit in the west column near the clock pin, and their clocks came 0.26 ns ahead
# of the registers' mean. A clk pin of an SRAM that is further ahead than the aim gets a buffer in front of it,
# at most three, until it is within the aim. The advance helps the SRAM input hold, so a little stays.
set SRAM_CLOCK_ADVANCE_AIM 0.10
set SRAM_CLOCK_DELAY_CELL sg13g2_buf_1
# all_registers -clock gives every clock pin of a cell that clk reaches, so each pin's own clocks are read
proc clk_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk"} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [clk_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
proc sram_clock_pins {} {
  set pins {}
  foreach pin [clk_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set register_mean [register_clock_mean]
set delay_count 0
foreach pin [sram_clock_pins] {
  set name [get_full_name $pin]
  for {set step 0} {$step < 3} {incr step} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set advance [expr {$register_mean - $arrival}]
    puts "sram clock $name arrival [format %.3f $arrival] advance [format %.3f $advance]"
    if {$advance <= $SRAM_CLOCK_ADVANCE_AIM} {
      break
    }
    insert_buffer -buffer_cell $SRAM_CLOCK_DELAY_CELL -load_pins [get_pins $name] \
      -buffer_name sram_clock_delay_$delay_count -net_name sram_clock_delay_${delay_count}_out
    incr delay_count
    estimate_parasitics -placement
  }
}
puts "sram clock delay buffers $delay_count"
detailed_placement

# timing on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt

# setup repair
set SETUP_SLACK_MARGIN 0.0
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement

# hold repair
proc standard_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
proc cell_area {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}
proc new_cells {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set names {}
  foreach name [standard_cells] {
    if {![dict exists $known $name]} {
      lappend names $name
    }
  }
  return $names
}
proc hold_report {file names} {
  set hold_area [cell_area $names]
  set total_area [cell_area [standard_cells]]
  set out [open $file w]
  puts $out "hold cells [llength $names]"
  puts $out "hold cell area [format %.1f $hold_area] um2"
  puts $out "standard cell area [format %.1f $total_area] um2"
  puts $out "hold share [format %.2f [expr {100.0 * $hold_area / $total_area}]] %"
  set block [ord::get_db_block]
  set masters [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  dict for {master count} $masters {
    puts $out "  $master $count"
  }
  close $out
}
# The SRAM inputs need up to 0.91 ns of hold at the slow corner, which only delay cells give. The
# margin keeps those ends met once the wires follow the global routes.
set HOLD_SLACK_MARGIN 0.1
set HOLD_BUFFER_PERCENT 8
set before_hold [standard_cells]
estimate_parasitics -placement
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
set hold_cells [new_cells $before_hold]

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and timing reports
proc timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "corner $corner"
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $out "  $check wns [format %.3f $worst] tns [format %.3f $total]"
    }
  }
  close $out
}
hold_report $reports/cts_hold_cells.rpt $hold_cells
report_clock_latency -corner slow -digits 3 > $reports/cts_latency_slow.rpt
report_clock_latency -corner fast -digits 3 > $reports/cts_latency_fast.rpt
report_clock_skew -corner slow -digits 3 > $reports/cts_skew_slow.rpt
report_clock_skew -corner fast -digits 3 > $reports/cts_skew_fast.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
timing_summary $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
foreach file {cts_summary.rpt cts_hold_cells.rpt} {
  set summary [open $reports/$file]
  puts [read $summary]
  close $summary
}
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# global route
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/grt_congestion.rpt

# hold again on routed wires
# Wires along the global routes take some hold margin at the fast corner back, so those ends are
# padded once more and the moved cells routed again.
set GRT_HOLD_SLACK_MARGIN 0.05
set before_hold [standard_cells]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $GRT_HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
detailed_placement
global_route -end_incremental -allow_congestion
set hold_cells [concat $hold_cells [new_cells $before_hold]]
hold_report $reports/grt_hold_cells.rpt $hold_cells
estimate_parasitics -global_routing -spef_file $out_dir/grt.spef
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $reports/grt_hold_paths.rpt
report_clock_skew -corner slow -digits 3 > $reports/grt_skew_slow.rpt
report_clock_skew -corner fast -digits 3 > $reports/grt_skew_fast.rpt
timing_summary $reports/grt_summary.rpt
report_design_area >> $reports/grt_summary.rpt
foreach file {grt_summary.rpt grt_hold_cells.rpt} {
  set summary [open $reports/$file]
  puts [read $summary]
  close $summary
}
write_db $out_dir/grt.odb
write_def $out_dir/grt.def
