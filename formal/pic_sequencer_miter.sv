// Miter of the sequencer against a mutated copy of it
module pic_sequencer_miter
  import pic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             test_enable,
  input  logic [8:0]       ptr_gray,
  input  logic [8:0]       frame_window,
  input  logic             front_end_alive,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic             code_busy,
  input  logic             symbol_idle,
  input  logic [15:0]      missing_est,
  input  logic [15:0]      late_est,
  input  logic [15:0]      stale_est,
  input  logic [15:0]      sym_drop,
  input  logic [LANES-1:0] lane_stall,
  input  logic [LANES-1:0] lane_segment_busy0,
  input  logic [LANES-1:0] lane_segment_busy1,
  input  logic             output_drop
);

  // core reset as the top builds it
  logic core_rst_n;

  pic_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // outputs of both copies
  logic             reg_ack [2];
  logic [31:0]      reg_rdata [2];
  logic [23:0]      user_code [2][USERS];
  logic [1:0]       user_sf [2][USERS];
  logic [6:0]       user_chan [2][USERS];
  logic             user_enable [2][USERS];
  logic [7:0]       user_w1 [2][USERS];
  logic [7:0]       user_w2 [2][USERS];
  logic             code_restart [2];
  logic [15:0]      code_restart_chip [2];
  logic             code_gen_start [2];
  logic [7:0]       code_gen_count [2];
  logic             hist_load [2];
  logic [15:0]      hist_base [2];
  logic             hist_req [2];
  logic             hist_up [2];
  logic [15:0]      hist_chip [2];
  logic             symbol_restart [2];
  logic [8:0]       restart_window [2];
  logic             window_start [2];
  logic [8:0]       window_index [2];
  logic             stage2 [2];
  logic             window_end [2];
  logic             intake_enable [2];
  logic             clear_missing [2];
  logic             clear_late [2];
  logic             clear_stale [2];
  logic             clear_symdrop [2];
  logic [LANES-1:0] lane_load [2];
  logic             load_slot [2];
  logic             load_active [2];
  logic             load_stage2 [2];
  logic             load_despread [2];
  logic             load_repeat [2];
  logic             load_up [2];
  logic [5:0]       load_delay [2];
  logic [1:0]       load_sf [2];
  logic [2:0]       load_user [2];
  logic [23:0]      load_amp [2];
  logic [23:0]      load_channel [2];
  logic [1:0]       load_below [2];
  logic [1:0]       load_above [2];
  logic [4:0]       load_first_symbol [2];
  logic [3:0]       load_symbols [2];
  logic             lane_release [2];
  logic             release_slot [2];
  logic             lane_clear [2];
  logic [LANES-1:0] lane_enable [2];
  logic             candidate_valid [2];
  logic             candidate_slot [2];
  logic             candidate_first [2];
  logic             candidate_last [2];
  logic [6:0]       candidate_chip [2];
  logic             dispatch [2];
  logic             pipe_valid [2][PIPE_DEPTH];
  logic             pipe_slot [2][PIPE_DEPTH];
  logic             pipe_first [2][PIPE_DEPTH];
  logic             pipe_last [2][PIPE_DEPTH];
  logic [6:0]       pipe_chip [2][PIPE_DEPTH];
  logic [1:0]       dispatch_stream [2];
  logic [1:0]       dispatch_mode [2];
  logic             flush [2];
  logic [1:0]       window_low [2];
  logic             passes_active [2];
  logic             output_start [2];
  logic [1:0]       output_window [2];
  logic             output_cut [2];
  logic             run_level [2];

  pic_sequencer u_original (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .ptr_gray(ptr_gray),
    .frame_window(frame_window),
    .front_end_alive(front_end_alive),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]),
    .user_code(user_code[0]),
    .user_sf(user_sf[0]),
    .user_chan(user_chan[0]),
    .user_enable(user_enable[0]),
    .user_w1(user_w1[0]),
    .user_w2(user_w2[0]),
    .code_restart(code_restart[0]),
    .code_restart_chip(code_restart_chip[0]),
    .code_gen_start(code_gen_start[0]),
    .code_gen_count(code_gen_count[0]),
    .hist_load(hist_load[0]),
    .hist_base(hist_base[0]),
    .hist_req(hist_req[0]),
    .hist_up(hist_up[0]),
    .hist_chip(hist_chip[0]),
    .code_busy(code_busy),
    .symbol_restart(symbol_restart[0]),
    .restart_window(restart_window[0]),
    .window_start(window_start[0]),
    .window_index(window_index[0]),
    .stage2(stage2[0]),
    .window_end(window_end[0]),
    .intake_enable(intake_enable[0]),
    .symbol_idle(symbol_idle),
    .missing_est(missing_est),
    .late_est(late_est),
    .stale_est(stale_est),
    .sym_drop(sym_drop),
    .clear_missing(clear_missing[0]),
    .clear_late(clear_late[0]),
    .clear_stale(clear_stale[0]),
    .clear_symdrop(clear_symdrop[0]),
    .lane_load(lane_load[0]),
    .load_slot(load_slot[0]),
    .load_active(load_active[0]),
    .load_stage2(load_stage2[0]),
    .load_despread(load_despread[0]),
    .load_repeat(load_repeat[0]),
    .load_up(load_up[0]),
    .load_delay(load_delay[0]),
    .load_sf(load_sf[0]),
    .load_user(load_user[0]),
    .load_amp(load_amp[0]),
    .load_channel(load_channel[0]),
    .load_below(load_below[0]),
    .load_above(load_above[0]),
    .load_first_symbol(load_first_symbol[0]),
    .load_symbols(load_symbols[0]),
    .lane_release(lane_release[0]),
    .release_slot(release_slot[0]),
    .lane_clear(lane_clear[0]),
    .lane_enable(lane_enable[0]),
    .candidate_valid(candidate_valid[0]),
    .candidate_slot(candidate_slot[0]),
    .candidate_first(candidate_first[0]),
    .candidate_last(candidate_last[0]),
    .candidate_chip(candidate_chip[0]),
    .dispatch(dispatch[0]),
    .lane_stall(lane_stall),
    .lane_segment_busy0(lane_segment_busy0),
    .lane_segment_busy1(lane_segment_busy1),
    .pipe_valid(pipe_valid[0]),
    .pipe_slot(pipe_slot[0]),
    .pipe_first(pipe_first[0]),
    .pipe_last(pipe_last[0]),
    .pipe_chip(pipe_chip[0]),
    .dispatch_stream(dispatch_stream[0]),
    .dispatch_mode(dispatch_mode[0]),
    .flush(flush[0]),
    .window_low(window_low[0]),
    .passes_active(passes_active[0]),
    .output_start(output_start[0]),
    .output_window(output_window[0]),
    .output_cut(output_cut[0]),
    .output_drop(output_drop),
    .run_level(run_level[0])
  );

  pic_sequencer_mutant u_mutant (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .ptr_gray(ptr_gray),
    .frame_window(frame_window),
    .front_end_alive(front_end_alive),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]),
    .user_code(user_code[1]),
    .user_sf(user_sf[1]),
    .user_chan(user_chan[1]),
    .user_enable(user_enable[1]),
    .user_w1(user_w1[1]),
    .user_w2(user_w2[1]),
    .code_restart(code_restart[1]),
    .code_restart_chip(code_restart_chip[1]),
    .code_gen_start(code_gen_start[1]),
    .code_gen_count(code_gen_count[1]),
    .hist_load(hist_load[1]),
    .hist_base(hist_base[1]),
    .hist_req(hist_req[1]),
    .hist_up(hist_up[1]),
    .hist_chip(hist_chip[1]),
    .code_busy(code_busy),
    .symbol_restart(symbol_restart[1]),
    .restart_window(restart_window[1]),
    .window_start(window_start[1]),
    .window_index(window_index[1]),
    .stage2(stage2[1]),
    .window_end(window_end[1]),
    .intake_enable(intake_enable[1]),
    .symbol_idle(symbol_idle),
    .missing_est(missing_est),
    .late_est(late_est),
    .stale_est(stale_est),
    .sym_drop(sym_drop),
    .clear_missing(clear_missing[1]),
    .clear_late(clear_late[1]),
    .clear_stale(clear_stale[1]),
    .clear_symdrop(clear_symdrop[1]),
    .lane_load(lane_load[1]),
    .load_slot(load_slot[1]),
    .load_active(load_active[1]),
    .load_stage2(load_stage2[1]),
    .load_despread(load_despread[1]),
    .load_repeat(load_repeat[1]),
    .load_up(load_up[1]),
    .load_delay(load_delay[1]),
    .load_sf(load_sf[1]),
    .load_user(load_user[1]),
    .load_amp(load_amp[1]),
    .load_channel(load_channel[1]),
    .load_below(load_below[1]),
    .load_above(load_above[1]),
    .load_first_symbol(load_first_symbol[1]),
    .load_symbols(load_symbols[1]),
    .lane_release(lane_release[1]),
    .release_slot(release_slot[1]),
    .lane_clear(lane_clear[1]),
    .lane_enable(lane_enable[1]),
    .candidate_valid(candidate_valid[1]),
    .candidate_slot(candidate_slot[1]),
    .candidate_first(candidate_first[1]),
    .candidate_last(candidate_last[1]),
    .candidate_chip(candidate_chip[1]),
    .dispatch(dispatch[1]),
    .lane_stall(lane_stall),
    .lane_segment_busy0(lane_segment_busy0),
    .lane_segment_busy1(lane_segment_busy1),
    .pipe_valid(pipe_valid[1]),
    .pipe_slot(pipe_slot[1]),
    .pipe_first(pipe_first[1]),
    .pipe_last(pipe_last[1]),
    .pipe_chip(pipe_chip[1]),
    .dispatch_stream(dispatch_stream[1]),
    .dispatch_mode(dispatch_mode[1]),
    .flush(flush[1]),
    .window_low(window_low[1]),
    .passes_active(passes_active[1]),
    .output_start(output_start[1]),
    .output_window(output_window[1]),
    .output_cut(output_cut[1]),
    .output_drop(output_drop),
    .run_level(run_level[1])
  );

  // The finger table's read register has no reset, so the checks start after the first clock
  // edge, which both copies take in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // finger table pins
  always_comb begin
    if (started) begin
      assert (u_original.table_en == u_mutant.table_en);
      assert (u_original.table_we == u_mutant.table_we);
      assert (u_original.table_addr == u_mutant.table_addr);
      assert (u_original.table_wdata == u_mutant.table_wdata);
    end
  end

  // every output matches in every cycle
  always_comb begin
    if (started) begin
      assert (reg_ack[0] == reg_ack[1]);
      assert (reg_rdata[0] == reg_rdata[1]);
      for (int u = 0; u < USERS; u++) begin
        assert (user_code[0][u] == user_code[1][u]);
        assert (user_sf[0][u] == user_sf[1][u]);
        assert (user_chan[0][u] == user_chan[1][u]);
        assert (user_enable[0][u] == user_enable[1][u]);
        assert (user_w1[0][u] == user_w1[1][u]);
        assert (user_w2[0][u] == user_w2[1][u]);
      end
      assert (code_restart[0] == code_restart[1]);
      assert (code_restart_chip[0] == code_restart_chip[1]);
      assert (code_gen_start[0] == code_gen_start[1]);
      assert (code_gen_count[0] == code_gen_count[1]);
      assert (hist_load[0] == hist_load[1]);
      assert (hist_base[0] == hist_base[1]);
      assert (hist_req[0] == hist_req[1]);
      assert (hist_up[0] == hist_up[1]);
      assert (hist_chip[0] == hist_chip[1]);
      assert (symbol_restart[0] == symbol_restart[1]);
      assert (restart_window[0] == restart_window[1]);
      assert (window_start[0] == window_start[1]);
      assert (window_index[0] == window_index[1]);
      assert (stage2[0] == stage2[1]);
      assert (window_end[0] == window_end[1]);
      assert (intake_enable[0] == intake_enable[1]);
      assert (clear_missing[0] == clear_missing[1]);
      assert (clear_late[0] == clear_late[1]);
      assert (clear_stale[0] == clear_stale[1]);
      assert (clear_symdrop[0] == clear_symdrop[1]);
      assert (lane_load[0] == lane_load[1]);
      assert (load_slot[0] == load_slot[1]);
      assert (load_active[0] == load_active[1]);
      assert (load_stage2[0] == load_stage2[1]);
      assert (load_despread[0] == load_despread[1]);
      assert (load_repeat[0] == load_repeat[1]);
      assert (load_up[0] == load_up[1]);
      assert (load_delay[0] == load_delay[1]);
      assert (load_sf[0] == load_sf[1]);
      assert (load_user[0] == load_user[1]);
      assert (load_amp[0] == load_amp[1]);
      assert (load_channel[0] == load_channel[1]);
      assert (load_below[0] == load_below[1]);
      assert (load_above[0] == load_above[1]);
      assert (load_first_symbol[0] == load_first_symbol[1]);
      assert (load_symbols[0] == load_symbols[1]);
      assert (lane_release[0] == lane_release[1]);
      assert (release_slot[0] == release_slot[1]);
      assert (lane_clear[0] == lane_clear[1]);
      assert (lane_enable[0] == lane_enable[1]);
      assert (candidate_valid[0] == candidate_valid[1]);
      assert (candidate_slot[0] == candidate_slot[1]);
      assert (candidate_last[0] == candidate_last[1]);
      assert (candidate_chip[0] == candidate_chip[1]);
      assert (dispatch[0] == dispatch[1]);
      for (int n = 0; n < PIPE_DEPTH; n++) begin
        assert (pipe_valid[0][n] == pipe_valid[1][n]);
        assert (pipe_slot[0][n] == pipe_slot[1][n]);
        assert (pipe_last[0][n] == pipe_last[1][n]);
        assert (pipe_chip[0][n] == pipe_chip[1][n]);
      end
      assert (dispatch_stream[0] == dispatch_stream[1]);
      assert (dispatch_mode[0] == dispatch_mode[1]);
      assert (flush[0] == flush[1]);
      assert (window_low[0] == window_low[1]);
      assert (passes_active[0] == passes_active[1]);
      assert (output_start[0] == output_start[1]);
      assert (output_window[0] == output_window[1]);
      assert (output_cut[0] == output_cut[1]);
      assert (run_level[0] == run_level[1]);
    end
  end

  // The lanes read each first flag only together with its valid, so with MITER_FIRST_WITH_VALID
  // a flag is compared only while its valid is high.
  always_comb begin
    if (started) begin
`ifdef MITER_FIRST_WITH_VALID
      if (candidate_valid[0]) begin
        assert (candidate_first[0] == candidate_first[1]);
      end
      for (int n = 0; n < PIPE_DEPTH; n++) begin
        if (pipe_valid[0][n]) begin
          assert (pipe_first[0][n] == pipe_first[1][n]);
        end
      end
`else
      assert (candidate_first[0] == candidate_first[1]);
      for (int n = 0; n < PIPE_DEPTH; n++) begin
        assert (pipe_first[0][n] == pipe_first[1][n]);
      end
`endif
    end
  end

endmodule
