// Two-stage parallel interference canceller
module pic
  import pic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        est_valid,
  input  logic [63:0] est_data,
  output logic        est_ready,
  output logic        res_valid,
  output logic [39:0] res_data,
  input  logic        res_ready,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic front_end_rst_n;
  logic front_end_alive;

  pic_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pic_reset_sync u_front_end_reset (
    .clk(fe_clk),
    .rst_n_in(fe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(front_end_rst_n)
  );

  // The front-end reset also raises the core's hold flag at once, on clk.
  pic_reset_sync u_hold_reset (
    .clk(clk),
    .rst_n_in(fe_rst_n),
    .test_mode(test_mode),
    .rst_n_out(front_end_alive)
  );

  // sample writer
  logic [8:0]  ptr_gray;
  logic [8:0]  frame_window;
  logic        sample_en;
  logic [1:0]  sample_stream;
  logic [8:0]  sample_addr;
  logic [15:0] sample_data;

  pic_sample_writer u_sample_writer (
    .fe_clk(fe_clk),
    .fe_rst_n(front_end_rst_n),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .ptr_gray(ptr_gray),
    .frame_window(frame_window),
    .clk(clk),
    .rd_en(sample_en),
    .rd_stream(sample_stream),
    .rd_addr(sample_addr),
    .rd_data(sample_data)
  );

  // sequencer
  logic [23:0] user_code [USERS];
  logic [1:0]  user_sf [USERS];
  logic [6:0]  user_chan [USERS];
  logic        user_enable [USERS];
  logic [7:0]  user_w1 [USERS];
  logic [7:0]  user_w2 [USERS];
  logic        code_restart;
  logic [15:0] code_restart_chip;
  logic        code_gen_start;
  logic [7:0]  code_gen_count;
  logic        hist_load;
  logic [15:0] hist_base;
  logic        hist_req;
  logic        hist_up;
  logic [15:0] hist_chip;
  logic        code_busy;
  logic [1023:0] history;
  logic        symbol_restart;
  logic [8:0]  restart_window;
  logic        window_start;
  logic [8:0]  window_index;
  logic        stage2;
  logic        window_end;
  logic        intake_enable;
  logic        symbol_idle;
  logic [15:0] missing_est;
  logic [15:0] late_est;
  logic [15:0] stale_est;
  logic [15:0] sym_drop;
  logic        clear_missing;
  logic        clear_late;
  logic        clear_stale;
  logic        clear_symdrop;
  logic [LANES-1:0] lane_load;
  logic        load_slot;
  logic        load_active;
  logic        load_stage2;
  logic        load_despread;
  logic        load_repeat;
  logic        load_up;
  logic [5:0]  load_delay;
  logic [1:0]  load_sf;
  logic [2:0]  load_user;
  logic [23:0] load_amp;
  logic [23:0] load_channel;
  logic [1:0]  load_below;
  logic [1:0]  load_above;
  logic [4:0]  load_first_symbol;
  logic [3:0]  load_symbols;
  logic        lane_release;
  logic        release_slot;
  logic        lane_clear;
  logic [LANES-1:0] lane_enable;
  logic        candidate_valid;
  logic        candidate_slot;
  logic        candidate_first;
  logic        candidate_last;
  logic [6:0]  candidate_chip;
  logic        dispatch;
  logic [LANES-1:0] lane_stall;
  logic [LANES-1:0] lane_segment_busy0;
  logic [LANES-1:0] lane_segment_busy1;
  logic        pipe_valid [PIPE_DEPTH];
  logic        pipe_slot [PIPE_DEPTH];
  logic        pipe_first [PIPE_DEPTH];
  logic        pipe_last [PIPE_DEPTH];
  logic [6:0]  pipe_chip [PIPE_DEPTH];
  logic [1:0]  dispatch_stream;
  logic [1:0]  dispatch_mode;
  logic        flush;
  logic [1:0]  window_low;
  logic        passes_active;
  logic        output_start;
  logic [1:0]  output_window;
  logic        output_cut;
  logic        output_drop;
  logic        run_level;

  pic_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .ptr_gray(ptr_gray),
    .frame_window(frame_window),
    .front_end_alive(front_end_alive),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .user_code(user_code),
    .user_sf(user_sf),
    .user_chan(user_chan),
    .user_enable(user_enable),
    .user_w1(user_w1),
    .user_w2(user_w2),
    .code_restart(code_restart),
    .code_restart_chip(code_restart_chip),
    .code_gen_start(code_gen_start),
    .code_gen_count(code_gen_count),
    .hist_load(hist_load),
    .hist_base(hist_base),
    .hist_req(hist_req),
    .hist_up(hist_up),
    .hist_chip(hist_chip),
    .code_busy(code_busy),
    .symbol_restart(symbol_restart),
    .restart_window(restart_window),
    .window_start(window_start),
    .window_index(window_index),
    .stage2(stage2),
    .window_end(window_end),
    .intake_enable(intake_enable),
    .symbol_idle(symbol_idle),
    .missing_est(missing_est),
    .late_est(late_est),
    .stale_est(stale_est),
    .sym_drop(sym_drop),
    .clear_missing(clear_missing),
    .clear_late(clear_late),
    .clear_stale(clear_stale),
    .clear_symdrop(clear_symdrop),
    .lane_load(lane_load),
    .load_slot(load_slot),
    .load_active(load_active),
    .load_stage2(load_stage2),
    .load_despread(load_despread),
    .load_repeat(load_repeat),
    .load_up(load_up),
    .load_delay(load_delay),
    .load_sf(load_sf),
    .load_user(load_user),
    .load_amp(load_amp),
    .load_channel(load_channel),
    .load_below(load_below),
    .load_above(load_above),
    .load_first_symbol(load_first_symbol),
    .load_symbols(load_symbols),
    .lane_release(lane_release),
    .release_slot(release_slot),
    .lane_clear(lane_clear),
    .lane_enable(lane_enable),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_chip(candidate_chip),
    .dispatch(dispatch),
    .lane_stall(lane_stall),
    .lane_segment_busy0(lane_segment_busy0),
    .lane_segment_busy1(lane_segment_busy1),
    .pipe_valid(pipe_valid),
    .pipe_slot(pipe_slot),
    .pipe_first(pipe_first),
    .pipe_last(pipe_last),
    .pipe_chip(pipe_chip),
    .dispatch_stream(dispatch_stream),
    .dispatch_mode(dispatch_mode),
    .flush(flush),
    .window_low(window_low),
    .passes_active(passes_active),
    .output_start(output_start),
    .output_window(output_window),
    .output_cut(output_cut),
    .output_drop(output_drop),
    .run_level(run_level)
  );

  // code generators and history, clocked while they have work
  logic code_enable;
  logic code_clk;

  assign code_enable = code_busy || code_restart || code_gen_start || hist_load || hist_req;

  pic_clock_gate u_code_gate (
    .clk(clk),
    .enable(code_enable),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  pic_code_gen u_code_gen (
    .clk(code_clk),
    .core_rst_n(core_rst_n),
    .user_code(user_code),
    .user_sf(user_sf),
    .user_chan(user_chan),
    .restart(code_restart),
    .restart_chip(code_restart_chip),
    .gen_start(code_gen_start),
    .gen_count(code_gen_count),
    .hist_load(hist_load),
    .hist_base(hist_base),
    .hist_req(hist_req),
    .hist_up(hist_up),
    .hist_chip(hist_chip),
    .busy(code_busy),
    .history(history)
  );

  // symbol unit
  logic [2:0]  lane_user [LANES];
  logic [23:0] lane_amp [LANES];
  logic [23:0] lane_h [LANES];
  logic        term_req [LANES];
  logic [4:0]  term_sym [LANES];
  // A repeated stage-1 request of a despread-only pass, which the estimate counter
  // must not count a second time.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        term_repeat [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        term_gnt [LANES];
  logic        term_rsp_valid;
  logic [LANE_BITS-1:0] term_rsp_lane;
  logic [23:0] term_rsp_value;
  logic        seg_req [LANES];
  logic [4:0]  seg_sym [LANES];
  logic [39:0] seg_z [LANES];
  logic        seg_gnt [LANES];
  logic        symbol_busy;

  // The symbol unit sleeps only with the block stopped and its work finished.
  logic symbol_enable;
  logic symbol_clk;

  assign symbol_enable = run_level || symbol_busy || !symbol_idle || symbol_restart || window_start || window_end || clear_missing || clear_late || clear_stale || clear_symdrop;

  pic_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(symbol_enable),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  pic_symbol_unit u_symbol_unit (
    .clk(symbol_clk),
    .core_rst_n(core_rst_n),
    .test_enable(scan_en),
    .user_enable(user_enable),
    .user_sf(user_sf),
    .user_w1(user_w1),
    .user_w2(user_w2),
    .restart(symbol_restart),
    .restart_window(restart_window),
    .window_start(window_start),
    .window_index(window_index),
    .stage2(stage2),
    .window_end(window_end),
    .busy(symbol_busy),
    .intake_enable(intake_enable),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_ready(est_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .lane_user(lane_user),
    .lane_amp(lane_amp),
    .lane_h(lane_h),
    .term_req(term_req),
    .term_sym(term_sym),
    .term_repeat(term_repeat),
    .term_gnt(term_gnt),
    .term_rsp_valid(term_rsp_valid),
    .term_rsp_lane(term_rsp_lane),
    .term_rsp_value(term_rsp_value),
    .seg_req(seg_req),
    .seg_sym(seg_sym),
    .seg_z(seg_z),
    .seg_gnt(seg_gnt),
    .idle(symbol_idle),
    .missing_est(missing_est),
    .late_est(late_est),
    .stale_est(stale_est),
    .sym_drop(sym_drop),
    .clear_missing(clear_missing),
    .clear_late(clear_late),
    .clear_stale(clear_stale),
    .clear_symdrop(clear_symdrop)
  );

  // regeneration sum and residual
  logic [13:0] contrib_i [LANES];
  logic [13:0] contrib_q [LANES];
  logic [1:0]  own_below [LANES];
  logic [1:0]  own_above [LANES];
  logic [31:0] residual;
  logic [16:0] own_i [LANES];
  logic [16:0] own_q [LANES];

  pic_regen u_regen (
    .clk(clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .dispatch_valid(pipe_valid[0]),
    .dispatch_chip(pipe_chip[0]),
    .dispatch_stream(dispatch_stream),
    .dispatch_mode(dispatch_mode),
    .window_low(window_low),
    .sample_en(sample_en),
    .sample_stream(sample_stream),
    .sample_addr(sample_addr),
    .sample_data(sample_data),
    .contrib_i(contrib_i),
    .contrib_q(contrib_q),
    .own_below(own_below),
    .own_above(own_above),
    .residual(residual),
    .own_i(own_i),
    .own_q(own_q),
    .passes_active(passes_active),
    .output_start(output_start),
    .output_window(output_window),
    .output_cut(output_cut),
    .output_drop(output_drop),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;
    logic lane_rsp_valid;

    pic_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_enable[l]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    assign lane_rsp_valid = term_rsp_valid && term_rsp_lane == LANE_BITS'(l);

    pic_lane u_lane (
      .clk(lane_clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .clear(lane_clear),
      .load_enable(lane_load[l]),
      .load_slot(load_slot),
      .load_active(load_active),
      .load_stage2(load_stage2),
      .load_despread(load_despread),
      .load_repeat(load_repeat),
      .load_up(load_up),
      .load_delay(load_delay),
      .load_sf(load_sf),
      .load_user(load_user),
      .load_amp(load_amp),
      .load_channel(load_channel),
      .load_below(load_below),
      .load_above(load_above),
      .load_first_symbol(load_first_symbol),
      .load_symbols(load_symbols),
      .release_enable(lane_release),
      .release_slot(release_slot),
      .stage2(stage2),
      .candidate_valid(candidate_valid),
      .candidate_slot(candidate_slot),
      .candidate_first(candidate_first),
      .candidate_last(candidate_last),
      .candidate_chip(candidate_chip),
      .dispatch(dispatch),
      .stall(lane_stall[l]),
      .tap_valid(pipe_valid[TAP_CYCLE]),
      .tap_slot(pipe_slot[TAP_CYCLE]),
      .tap_first(pipe_first[TAP_CYCLE]),
      .tap_chip(pipe_chip[TAP_CYCLE]),
      .contrib_valid(pipe_valid[CONTRIB_CYCLE-1]),
      .contrib_slot(pipe_slot[CONTRIB_CYCLE-1]),
      .contrib_chip_low(pipe_chip[CONTRIB_CYCLE-1][2:0]),
      .subtract_slot(pipe_slot[SUBTRACT_CYCLE]),
      .accumulate_valid(pipe_valid[ACCUMULATE_CYCLE]),
      .accumulate_slot(pipe_slot[ACCUMULATE_CYCLE]),
      .accumulate_first(pipe_first[ACCUMULATE_CYCLE]),
      .accumulate_last(pipe_last[ACCUMULATE_CYCLE]),
      .accumulate_chip(pipe_chip[ACCUMULATE_CYCLE]),
      .history(history),
      .contrib_i(contrib_i[l]),
      .contrib_q(contrib_q[l]),
      .own_below(own_below[l]),
      .own_above(own_above[l]),
      .residual(residual),
      .own_i(own_i[l]),
      .own_q(own_q[l]),
      .user(lane_user[l]),
      .amp(lane_amp[l]),
      .channel(lane_h[l]),
      .term_req(term_req[l]),
      .term_sym(term_sym[l]),
      .term_repeat(term_repeat[l]),
      .term_gnt(term_gnt[l]),
      .term_rsp_valid(lane_rsp_valid),
      .term_rsp_value(term_rsp_value),
      .seg_req(seg_req[l]),
      .seg_sym(seg_sym[l]),
      .seg_z(seg_z[l]),
      .seg_gnt(seg_gnt[l]),
      .seg_busy({lane_segment_busy1[l], lane_segment_busy0[l]})
    );
  end

endmodule
