# The router's own commands and options that the stepping-B ECO uses, under neutral names

# Repairs keep the logic as it is (no rebuilt cones, no swapped pins, no copied registers).
proc keep_logic_in_repairs {} {
  set_opt_config -keep_logic 1 -copy_registers off -keep_reset_gates 1
}

# options of repair_timing that leave every placed cell where it stands
proc repair_in_place_options {} {
  return {-skip_cell_moves -skip_placing_again -skip_remap}
}

# options of hold repair that pad only the ends under the margin
proc hold_missed_only_options {} {
  return {-hold_missed_only}
}

# Options of detailed_route for the ECO: the given nets give way last, and the route's own antenna
# cure, which also bridges wires of untouched nets, is left to the antenna repair that follows.
proc eco_route_options {nets} {
  return [list -first_nets $nets -skip_antennas]
}

# Violations that the detailed route left, written to a report and counted. A report that names
# none of them but is not empty counts by its lines, so that an unknown format never reads as clean.
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    set count [llength [split [string trim $text] \n]]
  }
  return $count
}

# a last pass on what detailed routing left
proc mend_eco_routing {} {
  finish_route -verbose
}

# opens, shorts and dangling wires of the final routing, counted
proc check_eco_wiring {} {
  check_wiring
}

# options of repair_antennas that leave the wires of dont_touch nets, the clock trees here, as they are
proc antenna_repair_options {} {
  return {-spare_given}
}
