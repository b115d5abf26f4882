# SPLICED_DEF: the edited layout with the changed nets' wires spliced in
# MENDABLE_NETS: file of the nets on Metal1 to Metal4 alone that a mend may route again
# ECO_HOOKS: the router's own commands under neutral names
# SDC_FUNC_B: stepping-B functional constraints, for the transition and capacitance limits
# RESULTS_DIR: folder that gets the layout, its netlist and parasitics, and the reports
# The layout is written only when the routing, wiring, antenna and limit checks below all pass.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/eco_report.tcl
source $::env(ECO_HOOKS)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
foreach file [list $out_dir/eco.odb $out_dir/routed.def $out_dir/$DESIGN_NAME.v] {
  file delete -force $file
}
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

# Transition and capacitance at the slow corner on the extracted layout, against stepping B's
# constraints and the Liberty limits. The change loads existing nets whose drivers were sized for
# their old loads, so a branch that breaks a limit stops the stage here, before a layout is written.
eco_write_parasitics $out_dir $EXTRACTION_RULES
read_sdc $::env(SDC_FUNC_B)
read_spef $out_dir/${DESIGN_NAME}_slow.spef
report_check_types -max_slew -max_capacitance -violators > $reports/final_limits.rpt
if {![file exists $reports/final_limits.rpt]} {
  error "no report of the transition and capacitance limits"
}
set handle [open $reports/final_limits.rpt]
set text [read $handle]
close $handle
set limits [regexp -all -line {\(VIOLATED\)\s*$} $text]
set counted [sta::max_slew_violation_count]
if {$counted > $limits} {
  error "the limit report lists $limits violations where the timing engine counts $counted over the transition limit"
}
# the worst transition on the nets that the change touched, for the record
set worst {0.0 none}
set handle [open $::env(CHANGED_NETS)]
gets $handle
while {[gets $handle line] >= 0} {
  set net [[ord::get_db_block] findNet [lindex [split $line \t] 0]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set value [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {$value ne "" && $value > [lindex $worst 0]} {
      set worst [list $value [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $handle

set summary [open $reports/final_checks.rpt w]
puts $summary "router violations $violations"
puts $summary "wiring faults $faults"
puts $summary "antenna violations $antenna_nets"
puts $summary "transition and capacitance violations, slow corner $limits"
puts $summary "worst transition on a changed net, slow corner [format %.3f [lindex $worst 0]] ns at [lindex $worst 1]"
close $summary

if {$violations > 0 || $faults > 0 || $antenna_nets > 0 || $limits > 0} {
  error "the spliced layout has $violations router violations, $faults wiring faults, $antenna_nets antenna violations and $limits pins over their transition or capacitance limit; no layout written"
}

# layout and netlist
write_db $out_dir/eco.odb
write_def $out_dir/routed.def
write_verilog $out_dir/$DESIGN_NAME.v
