// Miter of the lane against a mutated copy of it.
// Both copies take the same inputs and the core reset as the top synchronizes it, and
// every output must match in every cycle. The environment assumptions restate how the
// sequencer loads and releases the lane's two slots, and the helper assertions give
// the induction the invariant that keeps the copies' states equal.
module pic_lane_miter
  import pic_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          clear,
  input  logic          load_enable,
  input  logic          load_slot,
  input  logic          load_active,
  input  logic          load_stage2,
  input  logic          load_despread,
  input  logic          load_repeat,
  input  logic          load_up,
  input  logic [5:0]    load_delay,
  input  logic [1:0]    load_sf,
  input  logic [2:0]    load_user,
  input  logic [23:0]   load_amp,
  input  logic [23:0]   load_channel,
  input  logic [1:0]    load_below,
  input  logic [1:0]    load_above,
  input  logic [4:0]    load_first_symbol,
  input  logic [3:0]    load_symbols,
  input  logic          release_enable,
  input  logic          release_slot,
  input  logic          stage2,
  input  logic          candidate_valid,
  input  logic          candidate_slot,
  input  logic          candidate_first,
  input  logic          candidate_last,
  input  logic [6:0]    candidate_chip,
  input  logic          dispatch,
  input  logic          tap_valid,
  input  logic          tap_slot,
  input  logic          tap_first,
  input  logic [6:0]    tap_chip,
  input  logic          contrib_valid,
  input  logic          contrib_slot,
  input  logic [2:0]    contrib_chip_low,
  input  logic          subtract_slot,
  input  logic          accumulate_valid,
  input  logic          accumulate_slot,
  input  logic          accumulate_first,
  input  logic          accumulate_last,
  input  logic [6:0]    accumulate_chip,
  input  logic [1023:0] history,
  input  logic [31:0]   residual,
  input  logic [16:0]   own_i,
  input  logic [16:0]   own_q,
  input  logic          term_gnt,
  input  logic          term_rsp_valid,
  input  logic [23:0]   term_rsp_value,
  input  logic          seg_gnt
);

  // core reset as the top builds it
  logic lane_rst_n;

  pic_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // outputs of both copies
  logic          stall [2];
  logic [13:0]   contrib_i [2];
  logic [13:0]   contrib_q [2];
  logic [1:0]    own_below [2];
  logic [1:0]    own_above [2];
  logic [2:0]    user [2];
  logic [23:0]   amp [2];
  logic [23:0]   channel [2];
  logic          term_req [2];
  logic [4:0]    term_sym [2];
  logic          term_repeat [2];
  logic          seg_req [2];
  logic [4:0]    seg_sym [2];
  logic [39:0]   seg_z [2];
  logic [1:0]    seg_busy [2];

  pic_lane u_original (
    .clk(clk),
    .rst_n(lane_rst_n),
`ifdef LANE_TEST_ENABLE
    .test_enable(1'b0),
`endif
    .clear(clear),
    .load_enable(load_enable),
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
    .release_enable(release_enable),
    .release_slot(release_slot),
    .stage2(stage2),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_chip(candidate_chip),
    .dispatch(dispatch),
    .stall(stall[0]),
    .tap_valid(tap_valid),
    .tap_slot(tap_slot),
    .tap_first(tap_first),
    .tap_chip(tap_chip),
    .contrib_valid(contrib_valid),
    .contrib_slot(contrib_slot),
    .contrib_chip_low(contrib_chip_low),
    .subtract_slot(subtract_slot),
    .accumulate_valid(accumulate_valid),
    .accumulate_slot(accumulate_slot),
    .accumulate_first(accumulate_first),
    .accumulate_last(accumulate_last),
    .accumulate_chip(accumulate_chip),
    .history(history),
    .contrib_i(contrib_i[0]),
    .contrib_q(contrib_q[0]),
    .own_below(own_below[0]),
    .own_above(own_above[0]),
    .residual(residual),
    .own_i(own_i),
    .own_q(own_q),
    .user(user[0]),
    .amp(amp[0]),
    .channel(channel[0]),
    .term_req(term_req[0]),
    .term_sym(term_sym[0]),
    .term_repeat(term_repeat[0]),
    .term_gnt(term_gnt),
    .term_rsp_valid(term_rsp_valid),
    .term_rsp_value(term_rsp_value),
    .seg_req(seg_req[0]),
    .seg_sym(seg_sym[0]),
    .seg_z(seg_z[0]),
    .seg_gnt(seg_gnt),
    .seg_busy(seg_busy[0])
  );

  pic_lane_mutant u_mutant (
    .clk(clk),
    .rst_n(lane_rst_n),
`ifdef LANE_TEST_ENABLE
    .test_enable(1'b0),
`endif
    .clear(clear),
    .load_enable(load_enable),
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
    .release_enable(release_enable),
    .release_slot(release_slot),
    .stage2(stage2),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot),
    .candidate_first(candidate_first),
    .candidate_last(candidate_last),
    .candidate_chip(candidate_chip),
    .dispatch(dispatch),
    .stall(stall[1]),
    .tap_valid(tap_valid),
    .tap_slot(tap_slot),
    .tap_first(tap_first),
    .tap_chip(tap_chip),
    .contrib_valid(contrib_valid),
    .contrib_slot(contrib_slot),
    .contrib_chip_low(contrib_chip_low),
    .subtract_slot(subtract_slot),
    .accumulate_valid(accumulate_valid),
    .accumulate_slot(accumulate_slot),
    .accumulate_first(accumulate_first),
    .accumulate_last(accumulate_last),
    .accumulate_chip(accumulate_chip),
    .history(history),
    .contrib_i(contrib_i[1]),
    .contrib_q(contrib_q[1]),
    .own_below(own_below[1]),
    .own_above(own_above[1]),
    .residual(residual),
    .own_i(own_i),
    .own_q(own_q),
    .user(user[1]),
    .amp(amp[1]),
    .channel(channel[1]),
    .term_req(term_req[1]),
    .term_sym(term_sym[1]),
    .term_repeat(term_repeat[1]),
    .term_gnt(term_gnt),
    .term_rsp_valid(term_rsp_valid),
    .term_rsp_value(term_rsp_value),
    .seg_req(seg_req[1]),
    .seg_sym(seg_sym[1]),
    .seg_z(seg_z[1]),
    .seg_gnt(seg_gnt),
    .seg_busy(seg_busy[1])
  );

  // checks start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // every output matches in every cycle
  always_comb begin
    assert (stall[0] == stall[1]);
    assert (contrib_i[0] == contrib_i[1]);
    assert (contrib_q[0] == contrib_q[1]);
    assert (own_below[0] == own_below[1]);
    assert (own_above[0] == own_above[1]);
    assert (user[0] == user[1]);
    assert (amp[0] == amp[1]);
    assert (channel[0] == channel[1]);
    assert (term_req[0] == term_req[1]);
    assert (term_sym[0] == term_sym[1]);
    assert (term_repeat[0] == term_repeat[1]);
    assert (seg_req[0] == seg_req[1]);
    assert (seg_sym[0] == seg_sym[1]);
    assert (seg_z[0] == seg_z[1]);
    assert (seg_busy[0] == seg_busy[1]);
  end

  // Slot occupancy and load order as the inputs show them. Both follow the lane's own
  // reset and clear, so they stand for the sequencer's slot_ready and load_parity.
  logic occupied [2];
  logic next_slot;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      occupied[0] <= 1'b0;
      occupied[1] <= 1'b0;
      next_slot <= 1'b0;
    end else if (clear) begin
      occupied[0] <= 1'b0;
      occupied[1] <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load_enable && load_slot == s[0]) begin
          occupied[s] <= 1'b1;
        end else if (release_enable && release_slot == s[0]) begin
          occupied[s] <= 1'b0;
        end
      end
      if (load_enable) begin
        next_slot <= !load_slot;
      end
    end
  end

`ifndef MITER_FREE_INPUTS
  // environment of the sequencer
  always_comb begin
    if (load_enable) begin
      assume (!occupied[load_slot]);
      assume (load_slot == next_slot);
    end
    if (release_enable && occupied[release_slot]) begin
      assume (u_original.context_walked[release_slot]);
    end
  end
`endif

`ifndef MITER_OUTPUTS_ONLY
  // Walk order of the original. The walker is at most two passes behind the loads, its
  // slot holds the older of two unwalked passes, and such a slot is active, so a skip
  // never meets an unwalked loaded slot.
  logic walk_slot;
  logic other_slot;
  logic walk_pending;
  logic other_pending;

  assign walk_slot = u_original.walk_slot;
  assign other_slot = !u_original.walk_slot;
  assign walk_pending = u_original.context_loaded[walk_slot] && !u_original.context_walked[walk_slot];
  assign other_pending = u_original.context_loaded[other_slot] && !u_original.context_walked[other_slot];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      assert (occupied[s] == u_original.context_loaded[s]);
    end
    if (u_original.term_raised) begin
      assert (u_original.term_slot == walk_slot);
      assert (u_original.context_loaded[walk_slot]);
      assert (!u_original.context_walked[walk_slot]);
      assert (u_original.context_active[walk_slot]);
    end
    if (other_pending) begin
      assert (walk_pending);
      assert (u_original.context_active[walk_slot]);
      assert (next_slot == walk_slot);
    end
    if (next_slot != walk_slot) begin
      assert (walk_pending);
    end
    if (next_slot == walk_slot && walk_pending) begin
      assert (other_pending);
    end
  end

  // Skips that reach the mutated condition, and a walk that follows one. The first is
  // the case in which a load of the other slot in the same cycle takes precedence.
  logic skip_now;
  logic skipped;

  assign skip_now = u_original.walk_skip && !u_original.term_taken && !u_original.walk_raise;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      skipped <= 1'b0;
    end else if (skip_now) begin
      skipped <= 1'b1;
    end
  end

  always_comb begin
    cover (skip_now && load_enable && load_slot == other_slot);
    cover (skip_now && !u_original.context_loaded[other_slot] && !load_enable);
    cover (skip_now && u_original.context_loaded[other_slot] && u_original.context_walked[other_slot]);
    cover (skipped && u_original.term_taken && u_original.walk_last && u_original.context_loaded[other_slot]);
  end

  // The copies hold the same state, except that the mutant may mark an empty slot walked.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      assert (u_mutant.context_loaded[s] == u_original.context_loaded[s]);
      if (u_original.context_loaded[s]) begin
        assert (u_mutant.context_walked[s] == u_original.context_walked[s]);
      end
      assert (u_mutant.context_active[s] == u_original.context_active[s]);
      assert (u_mutant.context_stage2[s] == u_original.context_stage2[s]);
      assert (u_mutant.context_despread[s] == u_original.context_despread[s]);
      assert (u_mutant.context_repeat[s] == u_original.context_repeat[s]);
      assert (u_mutant.context_up[s] == u_original.context_up[s]);
      assert (u_mutant.context_delay[s] == u_original.context_delay[s]);
      assert (u_mutant.context_user[s] == u_original.context_user[s]);
      assert (u_mutant.context_amp[s] == u_original.context_amp[s]);
      assert (u_mutant.context_channel[s] == u_original.context_channel[s]);
      assert (u_mutant.context_below[s] == u_original.context_below[s]);
      assert (u_mutant.context_above[s] == u_original.context_above[s]);
      assert (u_mutant.context_first_symbol[s] == u_original.context_first_symbol[s]);
      assert (u_mutant.context_symbols[s] == u_original.context_symbols[s]);
      assert (u_mutant.context_sf[s] == u_original.context_sf[s]);
    end
    for (int i = 0; i < 3; i++) begin
      assert (u_mutant.queue[i] == u_original.queue[i]);
    end
    for (int i = 0; i < DESPREAD_CYCLE - TAP_CYCLE - 1; i++) begin
      assert (u_mutant.code_delayed[i] == u_original.code_delayed[i]);
    end
    assert (u_mutant.queue_count == u_original.queue_count);
    assert (u_mutant.current == u_original.current);
    assert (u_mutant.credits == u_original.credits);
    assert (u_mutant.segments_owed == u_original.segments_owed);
    assert (u_mutant.term_raised == u_original.term_raised);
    assert (u_mutant.term_slot == u_original.term_slot);
    assert (u_mutant.term_flight == u_original.term_flight);
    assert (u_mutant.walk_slot == u_original.walk_slot);
    assert (u_mutant.walk_count == u_original.walk_count);
    assert (u_mutant.code == u_original.code);
    assert (u_mutant.product_i == u_original.product_i);
    assert (u_mutant.product_q == u_original.product_q);
    assert (u_mutant.carry_i == u_original.carry_i);
    assert (u_mutant.carry_q == u_original.carry_q);
    assert (u_mutant.sum_i == u_original.sum_i);
    assert (u_mutant.sum_q == u_original.sum_q);
    assert (u_mutant.symbol == u_original.symbol);
    assert (u_mutant.segment_valid == u_original.segment_valid);
    assert (u_mutant.segment_slot == u_original.segment_slot);
    assert (u_mutant.spare_valid == u_original.spare_valid);
    assert (u_mutant.spare_slot == u_original.spare_slot);
    assert (u_mutant.spare_sym == u_original.spare_sym);
    assert (u_mutant.spare_z == u_original.spare_z);
  end
`endif

endmodule
