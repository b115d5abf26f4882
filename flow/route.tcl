# CTS_DB: database of the clock tree stage, after its global route
# SDC_FUNC: functional constraints
# FAST_LIB_FILES: fast corner libraries
# RESULTS_DIR: routing folder, which gets the reports
# ROUTER_HOOKS: the router's own commands under neutral names
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# design at both corners
source $flow_dir/corners.tcl
source $::env(ROUTER_HOOKS)
read_corner_libraries
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $PLATFORM_DIR/setRC.tcl
kit_cut_resistance $TECH_LEF
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set ANTENNA_DIODE_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10
set DETAILED_ROUTE_TIME_LIMIT 5400
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu [$block getDbUnitsPerMicron]

# antenna diodes at the SRAMs
# The SRAMs' views carry no antenna figures, so the router cannot see a long wire that ends on an
# SRAM input, nor one that an SRAM output drives into a gate. Each such pin gets a diode beside it.
set diode_master [[ord::get_db] findMaster $ANTENNA_DIODE_CELL]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set inst [odb::dbInst_create $block $diode_master sram_antenna_$diode_count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diode_count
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
    # a tied pin (bit masks, delay selects) has no long wire to protect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [expr {[$box yMin] - 4 * $dbu}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "sram antenna diodes $diode_count"
global_connect
detailed_placement
check_placement -verbose

# global route
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $reports/grt_congestion.rpt
repair_antennas $ANTENNA_DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
check_placement -verbose

# detailed route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/drt.rpt -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1
set left [detailed_route -check_only -output_drc $reports/drt_check.rpt]
if {$left > 0} {
  puts "detailed route left $left violations, mending"
  mend_routing
}

# timing on the extracted wires
# Setup and hold are repaired once more on extracted wires, and the touched nets routed again. The
# extraction inside the repair takes the slow corner's capacitance for both corners, so the fast
# corner's hold gets the difference (about 20 ps on the first routed layouts) as extra margin.
set slow_rules $out_dir/rcx_slow.rules
write_corner_rules $EXTRACTION_RULES slow $slow_rules
set ROUTED_HOLD_SLACK_MARGIN 0.05
set ROUTED_SETUP_SLACK_MARGIN 0.05
set ROUTED_SLEW_MARGIN 15
# A layout with a tighter skew aim than the tree builder reaches evens out its routed tree first.
if {[info exists CLOCK_TREE_ROUTED_SKEW]} {
  even_routed_clock_trees $slow_rules $CLOCK_TREE_ROUTED_SKEW $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER \
    [expr {[info exists CLOCK_TREE_ROUTED_BY_ARRIVALS] && $CLOCK_TREE_ROUTED_BY_ARRIVALS}]
}
repair_extracted_timing $slow_rules $ROUTED_SETUP_SLACK_MARGIN $ROUTED_HOLD_SLACK_MARGIN $ROUTED_SLEW_MARGIN \
  $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER

# fill cells, without decap, which breaks the kit's rule M1.b
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
set left [detailed_route -check_only -output_drc $reports/drt_final.rpt]
puts "router violations after fill $left"
check_antennas -report_file $reports/antenna.rpt
check_routed_wiring

# reports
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
write_db $out_dir/route.odb
write_def $out_dir/routed.def
write_verilog $out_dir/$::env(DESIGN_NAME).v
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $out_dir/routed.spef
write_corner_spefs $out_dir/routed.spef $out_dir/routed
read_corner_spefs $out_dir/routed
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
timing_summary $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
puts "router violations $left"
set summary [open $reports/route_summary.rpt]
puts [read $summary]
close $summary
