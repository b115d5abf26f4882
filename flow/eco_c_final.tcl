# SPLICED_DEF: the edited layout with the changed nets' wires spliced in
# MENDABLE_NETS: file of the nets on Metal1 to Metal4 alone that a mend may route again
# ECO_HOOKS: the router's own commands under neutral names
# RESULTS_DIR: folder that gets the layout, its netlist and parasitics, and the reports
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_report.tcl
source $::env(ECO_HOOKS)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_def $::env(SPLICED_DEF)
source $PLATFORM_DIR/setRC.tcl
kit_cut_resistance $TECH_LEF
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# the router's checks on the whole layout
set violations [count_route_violations $reports/final_drt_check.rpt]

# Violations that the scratch route could not see (its kept wires stood as ports there) are mended
# on the spliced layout: the nets that they name and that lie on the seven masks alone are routed
# again there, with every other net held.
set handle [open $::env(MENDABLE_NETS)]
set mendable [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set mendable $name 1
}
close $handle
set ECO_TOP_LAYER Metal4
for {set round 0} {$round < 2 && $violations > 0} {incr round} {
  set handle [open $reports/final_drt_check.rpt]
  set text [read $handle]
  close $handle
  set named [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
  set mend {}
  foreach name $named {
    if {[dict exists $mendable $name]} {
      lappend mend $name
    }
  }
  puts "mending round $round: $violations violations on [join $named {, }]; routed again: [join $mend {, }]"
  if {[llength $mend] == 0} {
    break
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $mend && ![$net isSpecial]} {
      $net setSpecial
      lappend held $net
    }
  }
  set_routing_layers -signal $MIN_ROUTING_LAYER-$ECO_TOP_LAYER
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $ECO_TOP_LAYER -verbose 1 \
    -output_drc $reports/final_mend_$round.rpt
  foreach net $held {
    $net clearSpecial
  }
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set violations [count_route_violations $reports/final_drt_check.rpt]
}
set faults [check_eco_wiring]
set antenna_nets [check_antennas -report_file $reports/final_antenna.rpt]
set summary [open $reports/final_checks.rpt w]
puts $summary "router violations $violations"
puts $summary "wiring faults $faults"
puts $summary "antenna violations $antenna_nets"
close $summary

# layout, netlist and parasitics
write_db $out_dir/eco.odb
write_def $out_dir/routed.def
write_verilog $out_dir/$DESIGN_NAME.v
eco_write_parasitics $out_dir $EXTRACTION_RULES

if {$violations > 0 || $faults > 0 || $antenna_nets > 0} {
  error "the spliced layout has $violations router violations, $faults wiring faults and $antenna_nets antenna violations"
}
