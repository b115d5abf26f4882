# ROUTE_DB: routed database
# SDC: constraints of the mode
# SPEF: the flow's extraction, RESULTS_DIR/flow.spef if not given (it is then extracted)
# SIGNOFF_SPEF_SLOW, SIGNOFF_SPEF_FAST: the sign-off's parasitics of the same layout, if given
# RESULTS_DIR: folder of the table
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

read_corner_libraries
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# worst slack and slew of each corner
proc corner_figures {label} {
  set row {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    lappend row [format "%-28s %-5s setup %8.3f hold %8.3f" $label $corner $setup $hold]
  }
  return $row
}
proc slew_report {file} {
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -corner $corner -digits 3 > $file.$corner
  }
}

# the flow's own extraction
if {[info exists ::env(SPEF)]} {
  set flow_spef $::env(SPEF)
} else {
  set flow_spef $out_dir/flow.spef
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $flow_spef
}
set rows {}
read_spef $flow_spef
lappend rows {*}[corner_figures "flow, one extraction"]
slew_report $out_dir/slew_flow_one

# the same extraction with the sign-off's capacitance at each corner
write_corner_spefs $flow_spef $out_dir/flow
read_corner_spefs $out_dir/flow
lappend rows {*}[corner_figures "flow, capacitance by corner"]
slew_report $out_dir/slew_flow_corner

# the sign-off's own parasitics
if {[info exists ::env(SIGNOFF_SPEF_SLOW)]} {
  read_spef -corner slow $::env(SIGNOFF_SPEF_SLOW)
  read_spef -corner fast $::env(SIGNOFF_SPEF_FAST)
  lappend rows {*}[corner_figures "sign-off parasitics"]
  slew_report $out_dir/slew_signoff
}

set table [open $out_dir/correlation.txt w]
puts $table [join $rows \n]
close $table
puts [join $rows \n]
