# SCRATCH_DEF: the edited layout with the changed nets' kept wires as pins of their own
# ROUTE_NETS: file of the nets to route, one a line
# RESULTS_DIR: folder for the routed scratch layout and its reports
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(ECO_HOOKS)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# Every net but those to route is held: special nets keep their wires where they are, and the
# router takes them as obstacles.
set handle [open $::env(ROUTE_NETS)]
set route_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set route_nets $name 1
}
close $handle
set held 0
foreach net [$block getNets] {
  if {![dict exists $route_nets [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    incr held
  }
}
puts "nets held $held, nets to route [dict size $route_nets]"

# the new wires keep to the seven masks of a metal-only change
set ECO_TOP_LAYER Metal4
set_routing_layers -signal $MIN_ROUTING_LAYER-$ECO_TOP_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $ECO_TOP_LAYER -verbose 1 \
  -output_drc $reports/route_drt.rpt
# The check here also counts the kept wires, which are ports, not wire, in this layout; the spliced
# layout is checked in full afterwards.
write_def $out_dir/scratch_routed.def
