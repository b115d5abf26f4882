# Scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
# Stepping B sets its own hold uncertainty and slew limit before reading this file.
if {![info exists hold_uncertainty]} {
  set hold_uncertainty 0.04
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The flow reads this file again once the clock tree is built, and the port budgets then
# follow the tree's mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Every scan flop takes its scan input, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
if {![info exists max_transition]} {
  set max_transition 1.5
}
set_max_transition $max_transition [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set front_end_outside [at_mean_arrival fe_clk]

# scan chains, 0 to 6 on clk and 7 on fe_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$front_end_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$front_end_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$front_end_outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$front_end_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports, held still by the tester during shift but timed at their functional budgets

# front-end samples
set sample_inputs [get_ports {fe_valid fe_data*}]
set_input_delay {*}$front_end_outside -max 14.6 $sample_inputs
set_input_delay {*}$front_end_outside -min 0.0 $sample_inputs

# rake estimates
set estimate_inputs [get_ports {est_valid est_data*}]
set_input_delay {*}$core_outside -max 3.5 $estimate_inputs
set_input_delay {*}$core_outside -min 0.0 $estimate_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports est_ready]

# cleaned residual
set residual_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_outside -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.3 $residual_outputs
set_output_delay {*}$core_outside -min 0.0 $residual_outputs

# soft symbols
set symbol_outputs [get_ports {sym_valid sym_data*}]
set_input_delay {*}$core_outside -max 3.9 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 3.9 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 4.7 $register_inputs
set_input_delay {*}$core_outside -min 0.0 $register_inputs
set_output_delay {*}$core_outside -max 4.7 $register_outputs
set_output_delay {*}$core_outside -min 0.0 $register_outputs

# resets from the pins
# Each reset also takes a zero delay on its own clock's edge. Through the bypass a reset pin reaches
# data pins too (the core's hold flag), and the timer counts an endpoint reached from an unclocked
# input as unconstrained once the clocks are propagated.
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock fe_clk -max 0.0 [get_ports fe_rst_n]
set_input_delay -clock fe_clk -min 0.0 [get_ports fe_rst_n]
set reset_inputs [get_ports {rst_n fe_rst_n}]
# The tester holds both resets still during shift. They reach every flip-flop of their domain
# through the synchronizer bypass, and the bound keeps that tree, counted from the pin, within one
# functional core cycle.
set_max_delay 8.68 -ignore_clock_latency -from $reset_inputs
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# front end to core
set pointer_registers {}
set window_registers {}
foreach pin [all_registers -clock fe_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match {*ptr_gray*} $name]} {
    lappend pointer_registers $pin
  } elseif {[regexp {frame_chip\[([0-9]+)\]} $name -> bit] && $bit >= 7} {
    lappend window_registers $pin
  }
}

# The chip pointer and the frame window index cross into the core as in functional mode. During
# shift the two clocks are still asynchronous, and the bound keeps each crossing within one core cycle.
set_max_delay 8.68 -ignore_clock_latency -from [concat $pointer_registers $window_registers] -to [get_clocks clk]
# Neither crossing has a hold relation between the two clocks.
set_false_path -hold -from [concat $pointer_registers $window_registers] -to [get_clocks clk]
