# Functional mode

# clocks
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name fe_clk -period 32.55 [get_ports fe_clk]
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
# Scan shift is off, so every scan flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets, not the pins.
set_case_analysis 0 [get_ports test_mode]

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

# scan ports, chains 0 to 6 on clk and chain 7 on fe_clk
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

# asynchronous resets
set reset_inputs [get_ports {rst_n fe_rst_n}]
# Both resets assert at any time and release through two flip-flops of the domain they reset. The
# front-end reset also sets the core's hold flag through a core-side synchronizer. The bound keeps
# the reset wiring within one core cycle.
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

# The chip pointer crosses in Gray code into a two-stage synchronizer, so only one bit moves at a
# time. The bound keeps the skew between bits under one core cycle.
set_max_delay 8.68 -ignore_clock_latency -from $pointer_registers -to [get_clocks clk]
# The frame window index is sampled by the core only while the synchronized pointer is in chips 32
# to 95 of a window, where the index has been still for at least 32 chips. One core cycle bounds it.
set_max_delay 8.68 -ignore_clock_latency -from $window_registers -to [get_clocks clk]
# Neither crossing has a hold relation between the two clocks.
set_false_path -hold -from [concat $pointer_registers $window_registers] -to [get_clocks clk]

# The antenna buffers are written on fe_clk at port A and read on clk at port B. The SRAM model has
# no arc from one port to the other, so the timer sees no path there. A chip is read only after the
# synchronized pointer shows it written, at least 256 chips earlier.
