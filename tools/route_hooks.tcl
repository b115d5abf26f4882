# The router's own commands that the routing stage calls, under neutral names

# a last pass on what detailed routing left
proc mend_routing {} {
  finish_route -verbose
}

# Setup, hold, slew and capacitance repaired on extracted wires, with the touched nets routed and
# extracted again; rounds that make things worse are undone.
proc repair_extracted_timing {rules setup_margin hold_margin slew_margin bottom_layer top_layer} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# opens, shorts and dangling wires of the final routing
proc check_routed_wiring {} {
  check_wiring
}

# The clock trees evened out on the routed layout, the changed nets routed and extracted again; a
# round that gains nothing is undone. By arrivals alone, the rounds leave the data paths' slack
# out of their judgement.
proc even_routed_clock_trees {rules max_skew bottom_layer top_layer {by_arrivals 0}} {
  set options {}
  if {$by_arrivals} {
    lappend options -no_timing
  }
  repair_clock_tree -max_skew $max_skew -rounds 3 -more_rounds {*}$options \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
