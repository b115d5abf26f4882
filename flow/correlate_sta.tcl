# OpenSTA's reading of a routed layout at one corner, for the table of flow against sign-off
# ROUTED_DEF: routed layout
# SDC: constraints of the mode
# CORNER_LIBS: libraries of the corner
# CORNER_SPEF: parasitics of the corner
# LABEL: name of the row
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(CORNER_SPEF)
# on-chip variation with the common clock path credited, as the sign-off times it
set_operating_conditions -analysis_type on_chip_variation
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
puts [format "ROW %-32s setup %8.3f hold %8.3f" $::env(LABEL) $setup $hold]
report_check_types -max_slew -max_capacitance -digits 3
report_check_types -max_slew -violators -digits 3

# setup and hold of each clock gate's enable
set gate_pins [get_pins -quiet *u_gate/GATE]
puts "GATES [llength $gate_pins]"
report_checks -path_delay max -to $gate_pins -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -to $gate_pins -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
