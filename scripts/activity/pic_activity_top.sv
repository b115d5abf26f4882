// Activity run of the bench: the bench unchanged, the probe, and a counter bound into
// every clock gate and beside every register group
module pic_activity_top;

  pic_tb u_bench ();

  pic_activity_probe u_probe ();

  // every clock gate, present and future
  bind pic_clock_gate pic_activity_gate u_activity (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // sequencer
  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(user_code)),
    .PART_1($bits(user_sf)),
    .PART_2($bits(user_chan)),
    .PART_3($bits(user_enable)),
    .PART_4($bits(user_w1)),
    .PART_5($bits(user_w2))
  ) u_activity_user (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{user_code}}),
    .part_1({>>{user_sf}}),
    .part_2({>>{user_chan}}),
    .part_3({>>{user_enable}}),
    .part_4({>>{user_w1}}),
    .part_5({>>{user_w2}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(finger_low))
  ) u_activity_finger (
    .clk(pic_activity_top.u_probe.core_clk),
    .value(finger_low)
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(table_word) + $bits(scan_addr) + $bits(scan_done) + $bits(scan_even) + $bits(scan_odd)),
    .PART_1($bits(scan_valid)),
    .PART_2($bits(scan_finger))
  ) u_activity_finger_scan (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({table_word, scan_addr, scan_done, scan_even, scan_odd}),
    .part_1({>>{scan_valid}}),
    .part_2({>>{scan_finger}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(group_count[0]) + $bits(group_count[1]) + $bits(group_count[2]) + $bits(group_count[3]) + $bits(group_fill[0]) + $bits(group_fill[1]) + $bits(group_fill[2]) + $bits(group_fill[3]) + $bits(used_lanes)),
    .PART_1($bits(stream_mask)),
    .PART_2($bits(user_group[0])),
    .PART_3($bits(user_group[1])),
    .PART_4($bits(user_group[2])),
    .PART_5($bits(user_group[3]))
  ) u_activity_group_tables (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({group_count[0], group_count[1], group_count[2], group_count[3], group_fill[0], group_fill[1], group_fill[2], group_fill[3], used_lanes}),
    .part_1({>>{stream_mask}}),
    .part_2({>>{user_group[0]}}),
    .part_3({>>{user_group[1]}}),
    .part_4({>>{user_group[2]}}),
    .part_5({>>{user_group[3]}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(load_state) + $bits(load_pass) + $bits(load_parity) + $bits(group_mask) + $bits(group_left) + $bits(load_lane) + $bits(load_drain) + $bits(first_setup) + $bits(fetch_user_early) + $bits(fetch_user)),
    .PART_1($bits(fetch_valid)),
    .PART_2($bits(fetch_lane)),
    .PART_3($bits(fetch_below)),
    .PART_4($bits(fetch_above))
  ) u_activity_loader (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({load_state, load_pass, load_parity, group_mask, group_left, load_lane, load_drain, first_setup, fetch_user_early, fetch_user}),
    .part_1({>>{fetch_valid}}),
    .part_2({>>{fetch_lane}}),
    .part_3({>>{fetch_below}}),
    .part_4({>>{fetch_above}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(slot_ready)),
    .PART_1($bits(slot_draining)),
    .PART_2($bits(slot_stage2)),
    .PART_3($bits(slot_last)),
    .PART_4($bits(slot_stream)),
    .PART_5($bits(slot_mode)),
    .PART_6($bits(drain_count))
  ) u_activity_pass_slots (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{slot_ready}}),
    .part_1({>>{slot_draining}}),
    .part_2({>>{slot_stage2}}),
    .part_3({>>{slot_last}}),
    .part_4({>>{slot_stream}}),
    .part_5({>>{slot_mode}}),
    .part_6({>>{drain_count}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(dispatch_state) + $bits(dispatch_parity) + $bits(stall_second) + $bits(since_dispatch) + $bits(gap_needed) + $bits(previous_mode) + $bits(previous_antenna) + $bits(turn_count) + $bits(stage2) + $bits(candidate_valid) + $bits(candidate_slot) + $bits(candidate_first) + $bits(candidate_last) + $bits(candidate_chip) + $bits(dispatch_stream) + $bits(dispatch_mode)),
    .PART_1($bits(pipe_valid)),
    .PART_2($bits(pipe_slot)),
    .PART_3($bits(pipe_first)),
    .PART_4($bits(pipe_last)),
    .PART_5($bits(pipe_chip))
  ) u_activity_dispatch (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({dispatch_state, dispatch_parity, stall_second, since_dispatch, gap_needed, previous_mode, previous_antenna, turn_count, stage2, candidate_valid, candidate_slot, candidate_first, candidate_last, candidate_chip, dispatch_stream, dispatch_mode}),
    .part_1({>>{pipe_valid}}),
    .part_2({>>{pipe_slot}}),
    .part_3({>>{pipe_first}}),
    .part_4({>>{pipe_last}}),
    .part_5({>>{pipe_chip}})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(window_state) + $bits(end_count) + $bits(tick_pending) + $bits(tick_window) + $bits(pending_window) + $bits(first_reached) + $bits(gen_owed) + $bits(window_index) + $bits(window_chip_base) + $bits(window_start) + $bits(window_end) + $bits(window_rows) + $bits(last_window) + $bits(first_window) + $bits(hist_load) + $bits(hist_base) + $bits(hist_req) + $bits(hist_up) + $bits(hist_chip) + $bits(lane_clear) + $bits(flush) + $bits(output_start) + $bits(output_window) + $bits(output_cut) + $bits(restart_state) + $bits(restart_rows) + $bits(restart_window) + $bits(symbol_restart) + $bits(code_restart) + $bits(code_restart_chip) + $bits(window_sample) + $bits(sample_fresh) + $bits(run) + $bits(run_last) + $bits(window_cycles) + $bits(cycles_running))
  ) u_activity_window_control (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({window_state, end_count, tick_pending, tick_window, pending_window, first_reached, gen_owed, window_index, window_chip_base, window_start, window_end, window_rows, last_window, first_window, hist_load, hist_base, hist_req, hist_up, hist_chip, lane_clear, flush, output_start, output_window, output_cut, restart_state, restart_rows, restart_window, symbol_restart, code_restart, code_restart_chip, window_sample, sample_fresh, run, run_last, window_cycles, cycles_running})
  );

  bind pic_sequencer pic_activity_counter #(
    .WIDTH($bits(port_state) + $bits(port_we) + $bits(port_addr) + $bits(port_wdata) + $bits(reg_ack) + $bits(reg_rdata) + $bits(late_window_count) + $bits(abandoned_count) + $bits(res_drop_count) + $bits(window_cycles_max) + $bits(pointer_gray) + $bits(pointer) + $bits(pointer_top) + $bits(hold_last))
  ) u_activity_port_status (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({port_state, port_we, port_addr, port_wdata, reg_ack, reg_rdata, late_window_count, abandoned_count, res_drop_count, window_cycles_max, pointer_gray, pointer, pointer_top, hold_last})
  );

  // code generators
  bind pic_code_gen pic_activity_counter #(
    .WIDTH($bits(chain))
  ) u_activity_history (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{chain}})
  );

  bind pic_code_gen pic_activity_counter #(
    .WIDTH($bits(y_state) + $bits(chip) + $bits(forward_left) + $bits(gen_left)),
    .PART_1($bits(x_state)),
    .PART_2($bits(chan_mask))
  ) u_activity_generators (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({y_state, chip, forward_left, gen_left}),
    .part_1({>>{x_state}}),
    .part_2({>>{chan_mask}})
  );

  bind pic_code_gen pic_activity_counter #(
    .WIDTH($bits(row_valid) + $bits(row_data) + $bits(row_addr) + $bits(load_addr) + $bits(load_left) + $bits(ram_row) + $bits(shift_read) + $bits(shift_up_read) + $bits(shift_now) + $bits(shift_up))
  ) u_activity_code_port (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({row_valid, row_data, row_addr, load_addr, load_left, ram_row, shift_read, shift_up_read, shift_now, shift_up})
  );

  // lanes
  bind pic_lane pic_activity_counter #(
    .WIDTH($bits(context_loaded) + $bits(context_walked) + $bits(context_active) + $bits(context_stage2) + $bits(context_despread) + $bits(context_repeat) + $bits(context_up) + $bits(context_delay) + $bits(context_user) + $bits(context_amp) + $bits(context_channel) + $bits(context_below) + $bits(context_above) + $bits(context_first_symbol) + $bits(context_symbols) + $bits(context_sf))
  ) u_activity_contexts (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({context_loaded[0], context_loaded[1], context_walked[0], context_walked[1], context_active[0], context_active[1], context_stage2[0], context_stage2[1], context_despread[0], context_despread[1], context_repeat[0], context_repeat[1], context_up[0], context_up[1], context_delay[0], context_delay[1], context_user[0], context_user[1], context_amp[0], context_amp[1], context_channel[0], context_channel[1], context_below[0], context_below[1], context_above[0], context_above[1], context_first_symbol[0], context_first_symbol[1], context_symbols[0], context_symbols[1], context_sf[0], context_sf[1]})
  );

  bind pic_lane pic_activity_counter #(
    .WIDTH($bits(term_raised) + $bits(term_slot) + $bits(term_flight) + $bits(queue_count) + $bits(current) + $bits(credits) + $bits(segments_owed) + $bits(walk_count) + $bits(walk_slot) + $bits(term_sym)),
    .PART_1($bits(queue))
  ) u_activity_term_queue (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({term_raised, term_slot, term_flight, queue_count, current, credits, segments_owed, walk_count, walk_slot, term_sym}),
    .part_1({>>{queue}})
  );

  bind pic_lane pic_activity_counter #(
    .WIDTH($bits(code) + $bits(contrib_i) + $bits(contrib_q)),
    .PART_1($bits(code_delayed))
  ) u_activity_regeneration (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({code, contrib_i, contrib_q}),
    .part_1({>>{code_delayed}})
  );

  bind pic_lane pic_activity_counter #(
    .WIDTH($bits(product_i) + $bits(product_q) + $bits(carry_i) + $bits(carry_q) + $bits(sum_i) + $bits(sum_q) + $bits(symbol))
  ) u_activity_despread (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({product_i, product_q, carry_i, carry_q, sum_i, sum_q, symbol})
  );

  bind pic_lane pic_activity_counter #(
    .WIDTH($bits(segment_valid) + $bits(segment_slot) + $bits(seg_sym) + $bits(seg_z) + $bits(spare_valid) + $bits(spare_slot) + $bits(spare_sym) + $bits(spare_z))
  ) u_activity_segments (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({segment_valid, segment_slot, seg_sym, seg_z, spare_valid, spare_slot, spare_sym, spare_z})
  );

  // regeneration sum and residual
  bind pic_regen pic_activity_counter #(
    .WIDTH($bits(pipe_valid)),
    .PART_1($bits(pipe_chip)),
    .PART_2($bits(pipe_stream)),
    .PART_3($bits(pipe_mode))
  ) u_activity_chip_pipeline (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{pipe_valid}}),
    .part_1({>>{pipe_chip}}),
    .part_2({>>{pipe_stream}}),
    .part_3({>>{pipe_mode}})
  );

  bind pic_regen pic_activity_counter #(
    .WIDTH($bits(stage_i[1])),
    .PART_1($bits(stage_q[1])),
    .PART_2($bits(stage_i[2])),
    .PART_3($bits(stage_q[2]))
  ) u_activity_prefix (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{stage_i[1]}}),
    .part_1({>>{stage_q[1]}}),
    .part_2({>>{stage_i[2]}}),
    .part_3({>>{stage_q[2]}})
  );

  bind pic_regen pic_activity_counter #(
    .WIDTH($bits(own_i)),
    .PART_1($bits(own_q))
  ) u_activity_own_sums (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({>>{own_i}}),
    .part_1({>>{own_q}})
  );

  bind pic_regen pic_activity_counter #(
    .WIDTH($bits(write_data) + $bits(residual)),
    .PART_1($bits(bank_data)),
    .PART_2($bits(stored))
  ) u_activity_residual (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({write_data, residual}),
    .part_1({>>{bank_data}}),
    .part_2({>>{stored}})
  );

  bind pic_regen pic_activity_counter #(
    .WIDTH($bits(fifo_count) + $bits(output_active) + $bits(output_drop) + $bits(output_window_low) + $bits(output_word) + $bits(read_pending) + $bits(res_valid)),
    .PART_1($bits(fifo)),
    .PART_2($bits(read_first)),
    .PART_3($bits(read_parity)),
    .PART_4($bits(read_phase))
  ) u_activity_output (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({fifo_count, output_active, output_drop, output_window_low, output_word, read_pending, res_valid}),
    .part_1({>>{fifo}}),
    .part_2({>>{read_first}}),
    .part_3({>>{read_parity}}),
    .part_4({>>{read_phase}})
  );

  // sample writer, its front-end side counted on fe_clk
  bind pic_sample_writer pic_activity_counter #(
    .WIDTH($bits(guard_count) + $bits(sample_valid) + $bits(sample_data) + $bits(phase) + $bits(frame_chip) + $bits(ptr_gray))
  ) u_activity_front_end (
    .clk(fe_clk),
    .value({guard_count, sample_valid, sample_data, phase, frame_chip, ptr_gray})
  );

  bind pic_sample_writer pic_activity_counter #(
    .WIDTH($bits(stream_delayed) + $bits(stream_selected)),
    .PART_1($bits(buffer_data))
  ) u_activity_read (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({stream_delayed, stream_selected}),
    .part_1({>>{buffer_data}})
  );

  // symbol unit, registers outside the stores
  bind pic_symbol_unit pic_activity_counter #(
    .WIDTH($bits(ta_valid) + $bits(ta_lane) + $bits(ta_user) + $bits(ta_symbol) + $bits(ta_amp) + $bits(ta_stage2) + $bits(ta_repeat) + $bits(tb_valid) + $bits(tb_lane) + $bits(tb_user) + $bits(tb_slot) + $bits(tb_ended) + $bits(tb_stage2) + $bits(tb_repeat) + $bits(tb_weight) + $bits(tb_amp) + $bits(tc_valid) + $bits(tc_lane) + $bits(tc_estimate) + $bits(tc_weight) + $bits(tc_amp))
  ) u_activity_term_pipeline (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({ta_valid, ta_lane, ta_user, ta_symbol, ta_amp, ta_stage2, ta_repeat, tb_valid, tb_lane, tb_user, tb_slot, tb_ended, tb_stage2, tb_repeat, tb_weight, tb_amp, tc_valid, tc_lane, tc_estimate, tc_weight, tc_amp})
  );

  bind pic_symbol_unit pic_activity_counter #(
    .WIDTH($bits(sa_valid) + $bits(sa_user) + $bits(sa_symbol) + $bits(sa_sum) + $bits(sa_channel) + $bits(sa_stage2) + $bits(rd_valid) + $bits(rd_user) + $bits(rd_slot) + $bits(rd_stage2) + $bits(rd_product) + $bits(rd_old))
  ) u_activity_segment_pipeline (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({sa_valid, sa_user, sa_symbol, sa_sum, sa_channel, sa_stage2, rd_valid, rd_user, rd_slot, rd_stage2, rd_product, rd_old})
  );

  bind pic_symbol_unit pic_activity_counter #(
    .WIDTH($bits(buffer) + $bits(buffer_user) + $bits(buffer_symbol) + $bits(buffer_value) + $bits(eval_phase) + $bits(recheck) + $bits(e1_symbols) + $bits(e1_low_distance) + $bits(e1_high_distance) + $bits(e1_slot_low) + $bits(e1_started) + $bits(e2_store) + $bits(e2_stale) + $bits(e2_late) + $bits(e2_slot))
  ) u_activity_intake (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({buffer, buffer_user, buffer_symbol, buffer_value, eval_phase, recheck, e1_symbols, e1_low_distance, e1_high_distance, e1_slot_low, e1_started, e2_store, e2_stale, e2_late, e2_slot})
  );

  bind pic_symbol_unit pic_activity_counter #(
    .WIDTH($bits(restart_pending) + $bits(restart_target) + $bits(start_pending) + $bits(start_target) + $bits(end_pending) + $bits(end_target) + $bits(control) + $bits(next_window) + $bits(next_low_chip) + $bits(window_started) + $bits(last_high_chip) + $bits(stage2_held) + $bits(advance_target) + $bits(advance_delta) + $bits(advance_output) + $bits(advance_user) + $bits(scan_window) + $bits(scan_delta) + $bits(scan_users)),
    .PART_1($bits(advance_enable)),
    .PART_2($bits(advance_sf)),
    .PART_3($bits(scan_sf)),
    .PART_4($bits(slot_low))
  ) u_activity_window_control (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({restart_pending, restart_target, start_pending, start_target, end_pending, end_target, control, next_window, next_low_chip, window_started, last_high_chip, stage2_held, advance_target, advance_delta, advance_output, advance_user, scan_window, scan_delta, scan_users}),
    .part_1({>>{advance_enable}}),
    .part_2({>>{advance_sf}}),
    .part_3({>>{scan_sf}}),
    .part_4({>>{slot_low}})
  );

  bind pic_symbol_unit pic_activity_counter #(
    .WIDTH($bits(scan_state) + $bits(scan_user) + $bits(scan_count) + $bits(scan_total) + $bits(scan_slot) + $bits(scan_symbol) + $bits(scan_left) + $bits(sym_valid) + $bits(sym_data))
  ) u_activity_output_scan (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({scan_state, scan_user, scan_count, scan_total, scan_slot, scan_symbol, scan_left, sym_valid, sym_data})
  );

  // the symbol unit's own submodules, each as one group
  bind pic_term_scale pic_activity_counter #(
    .WIDTH($bits(amp_i_1) + $bits(amp_i_2) + $bits(amp_q_1) + $bits(amp_q_2) + $bits(i_high) + $bits(i_low) + $bits(q_high) + $bits(q_low) + $bits(tag_1) + $bits(tag_2) + $bits(tag_3) + $bits(valid_1) + $bits(valid_2) + $bits(valid_3) + $bits(weight_high) + $bits(weight_low) + $bits(weighted) + $bits(out_tag) + $bits(out_valid) + $bits(term_i) + $bits(term_q))
  ) u_activity_registers (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({amp_i_1, amp_i_2, amp_q_1, amp_q_2, i_high, i_low, q_high, q_low, tag_1, tag_2, tag_3, valid_1, valid_2, valid_3, weight_high, weight_low, weighted, out_tag, out_valid, term_i, term_q})
  );

  bind pic_segment_product pic_activity_counter #(
    .WIDTH($bits(i_high) + $bits(i_low) + $bits(i_product) + $bits(q_high) + $bits(q_low) + $bits(q_product) + $bits(tag_1) + $bits(tag_2) + $bits(valid_1) + $bits(valid_2) + $bits(out_tag) + $bits(out_valid) + $bits(product))
  ) u_activity_registers (
    .clk(pic_activity_top.u_probe.core_clk),
    .value({i_high, i_low, i_product, q_high, q_low, q_product, tag_1, tag_2, valid_1, valid_2, out_tag, out_valid, product})
  );

  bind pic_round_robin pic_activity_counter #(
    .WIDTH($bits(mask))
  ) u_activity_registers (
    .clk(pic_activity_top.u_probe.core_clk),
    .value(mask)
  );

  bind pic_status_counter pic_activity_counter #(
    .WIDTH($bits(count))
  ) u_activity_registers (
    .clk(pic_activity_top.u_probe.core_clk),
    .value(count)
  );

endmodule
