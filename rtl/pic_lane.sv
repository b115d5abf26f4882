// Correlator lane.
// A lane holds the finger contexts of the running pass and of the next one, taps its
// finger's code chip out of the history and regenerates the finger's term at each chip.
// The same code bits, delayed to meet the residual, despread it into one partial sum per
// symbol and pass, which leaves for the symbol unit as a segment. The lane asks the
// sequencer to hold the dispatch when a symbol boundary would find no term or no room for
// its segment.
module pic_lane
  import pic_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          clear,

  // context load and release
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

  // dispatch decision
  input  logic          candidate_valid,
  input  logic          candidate_slot,
  input  logic          candidate_first,
  input  logic          candidate_last,
  input  logic [6:0]    candidate_chip,
  input  logic          dispatch,
  output logic          stall,

  // chip pipeline taps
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

  // code history, regeneration and despread
  input  logic [1023:0] history,
  output logic [13:0]   contrib_i,
  output logic [13:0]   contrib_q,
  output logic [1:0]    own_below,
  output logic [1:0]    own_above,
  input  logic [31:0]   residual,
  input  logic [16:0]   own_i,
  input  logic [16:0]   own_q,

  // symbol unit
  output logic [2:0]    user,
  output logic [23:0]   amp,
  output logic [23:0]   channel,
  output logic          term_req,
  output logic [4:0]    term_sym,
  output logic          term_repeat,
  input  logic          term_gnt,
  input  logic          term_rsp_valid,
  input  logic [23:0]   term_rsp_value,
  output logic          seg_req,
  output logic [4:0]    seg_sym,
  output logic [39:0]   seg_z,
  input  logic          seg_gnt,
  output logic [1:0]    seg_busy
);

  localparam int CODE_DELAY = DESPREAD_CYCLE - TAP_CYCLE - 1;
  localparam int QUEUE_DEPTH = 3;

  // finger contexts, one for each pass parity
  logic        context_loaded [2];
  logic        context_walked [2];
  logic        context_active [2];
  logic        context_stage2 [2];
  logic        context_despread [2];
  logic        context_repeat [2];
  logic        context_up [2];
  logic [5:0]  context_delay [2];
  logic [2:0]  context_user [2];
  logic [23:0] context_amp [2];
  logic [23:0] context_channel [2];
  logic [1:0]  context_below [2];
  logic [1:0]  context_above [2];
  logic [4:0]  context_first_symbol [2];
  logic [3:0]  context_symbols [2];
  logic [1:0]  context_sf [2];

  // The contexts are written once a pass, so their clock runs only then.
  logic context_load;
  logic context_clk;

  assign context_load = clear || load_enable;

  pic_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .test_enable(test_enable),
    .gated_clk(context_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_context
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_active[s] <= 1'b0;
        context_stage2[s] <= 1'b0;
        context_despread[s] <= 1'b0;
        context_repeat[s] <= 1'b0;
        context_up[s] <= 1'b0;
        context_delay[s] <= '0;
        context_user[s] <= '0;
        context_amp[s] <= '0;
        context_channel[s] <= '0;
        context_below[s] <= '0;
        context_above[s] <= '0;
        context_first_symbol[s] <= '0;
        context_symbols[s] <= '0;
        context_sf[s] <= '0;
      end else if (clear) begin
        context_active[s] <= 1'b0;
      end else if (load_enable && load_slot == s[0]) begin
        context_active[s] <= load_active;
        context_stage2[s] <= load_stage2;
        context_despread[s] <= load_despread;
        context_repeat[s] <= load_repeat;
        context_up[s] <= load_up;
        context_delay[s] <= load_delay;
        context_user[s] <= load_user;
        context_amp[s] <= load_amp;
        context_channel[s] <= load_channel;
        context_below[s] <= load_below;
        context_above[s] <= load_above;
        context_first_symbol[s] <= load_first_symbol;
        context_symbols[s] <= load_symbols;
        context_sf[s] <= load_sf;
      end
    end
  end

  // Chip k starts a symbol of the finger when (k - d) mod SF is 0 going up, or SF - 1
  // going down, so each slot compares the chip's low bits with two phases of its delay.
  logic [6:0] context_mask [2];
  logic [6:0] context_start_phase [2];
  logic [6:0] context_end_phase [2];

  for (genvar s = 0; s < 2; s++) begin : g_phase
    logic [6:0] phase_first;
    logic [6:0] phase_last;

    assign context_mask[s] = 7'((16 << context_sf[s]) - 1);
    assign phase_first = {1'b0, context_delay[s]} & context_mask[s];
    assign phase_last = ({1'b0, context_delay[s]} - 7'd1) & context_mask[s];
    assign context_start_phase[s] = context_up[s] ? phase_first : phase_last;
    assign context_end_phase[s] = context_up[s] ? phase_last : phase_first;
  end

  // dispatch decision
  logic candidate_use;
  logic candidate_start;
  logic candidate_end;
  logic [1:0] credits;
  logic [1:0] segments_owed;
  logic decided_start;
  logic decided_end;

  assign candidate_use = candidate_valid && context_loaded[candidate_slot] && context_active[candidate_slot];
  assign candidate_start = candidate_first || ((candidate_chip & context_mask[candidate_slot]) == context_start_phase[candidate_slot]);
  assign candidate_end = candidate_last || ((candidate_chip & context_mask[candidate_slot]) == context_end_phase[candidate_slot]);
  assign stall = candidate_use && ((candidate_start && credits == 2'd0) || (candidate_end && context_despread[candidate_slot] && segments_owed == 2'd2));
  assign decided_start = dispatch && candidate_use && candidate_start;
  assign decided_end = dispatch && candidate_use && candidate_end && context_despread[candidate_slot];

  // term queue
  logic        term_raised;
  logic        term_slot;
  logic [1:0]  term_flight;
  logic [1:0]  queue_count;
  logic [23:0] queue [QUEUE_DEPTH];
  logic [23:0] current;
  logic        tap_use;
  logic        tap_start;
  logic        term_pop;
  logic        term_push;

  assign tap_use = tap_valid && context_active[tap_slot];
  assign tap_start = tap_first || ((tap_chip & context_mask[tap_slot]) == context_start_phase[tap_slot]);
  assign term_pop = tap_use && tap_start;
  assign term_push = term_rsp_valid && term_flight != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      current <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(term_push) - 2'(term_pop);
      if (term_pop) begin
        current <= queue[0];
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue[i] <= queue[i+1];
        end
      end
      if (term_push) begin
        queue[queue_count - 2'(term_pop)] <= term_rsp_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      segments_owed <= '0;
    end else if (clear) begin
      credits <= '0;
      segments_owed <= '0;
    end else begin
      credits <= credits + 2'(term_push) - 2'(decided_start);
      segments_owed <= segments_owed + 2'(decided_end) - 2'(seg_gnt && seg_req);
    end
  end

  // term walker and symbol unit port
  logic       walk_slot;
  logic [3:0] walk_count;
  logic       walk_ready;
  logic       walk_want;
  logic       walk_skip;
  logic [4:0] walk_symbol;
  logic       walk_last;
  logic       walk_raise;
  logic       segment_valid;
  logic       segment_slot;
  logic       term_taken;

  // Requests of two users never stand together, because lane_user serves both grants.
  assign walk_ready = context_loaded[walk_slot] && !context_walked[walk_slot];
  assign walk_want = walk_ready && context_active[walk_slot] && context_stage2[walk_slot] == stage2;
  assign walk_skip = walk_ready && !context_active[walk_slot] && !term_raised;
  assign walk_raise = walk_want && !term_raised && 3'(queue_count) + 3'(term_flight) < 3'(QUEUE_DEPTH) && !(segment_valid && context_user[segment_slot] != context_user[walk_slot]);
  assign walk_symbol = context_up[walk_slot] ? context_first_symbol[walk_slot] + 5'(walk_count) : context_first_symbol[walk_slot] - 5'(walk_count);
  assign walk_last = (walk_count + 4'd1 == context_symbols[term_slot]);
  assign term_taken = term_raised && term_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_raised <= 1'b0;
      term_slot <= 1'b0;
      term_flight <= '0;
      walk_slot <= 1'b0;
      walk_count <= '0;
      term_sym <= '0;
    end else if (clear) begin
      term_raised <= 1'b0;
      term_slot <= 1'b0;
      term_flight <= '0;
      walk_slot <= 1'b0;
      walk_count <= '0;
    end else begin
      term_flight <= term_flight + 2'(term_taken) - 2'(term_push);
      if (term_taken) begin
        term_raised <= 1'b0;
        if (walk_last) begin
          walk_slot <= !term_slot;
          walk_count <= '0;
        end else begin
          walk_count <= walk_count + 4'd1;
        end
      end else if (walk_raise) begin
        term_raised <= 1'b1;
        term_slot <= walk_slot;
        term_sym <= walk_symbol;
      end else if (walk_skip) begin
        walk_slot <= !walk_slot;
      end
    end
  end

  // slot state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_loaded[s] <= 1'b0;
        context_walked[s] <= 1'b0;
      end else if (clear) begin
        context_loaded[s] <= 1'b0;
        context_walked[s] <= 1'b0;
      end else if (load_enable && load_slot == s[0]) begin
        context_loaded[s] <= 1'b1;
        context_walked[s] <= 1'b0;
      end else if (release_enable && release_slot == s[0]) begin
        context_loaded[s] <= 1'b0;
        context_walked[s] <= 1'b0;
      end else if (term_taken && walk_last && term_slot == s[0]) begin
        context_walked[s] <= 1'b1;
      end else if (!term_taken && !walk_raise && walk_skip && walk_slot == s[0]) begin
        context_walked[s] <= 1'b1;
      end
    end
  end

  assign term_req = term_raised;
  assign seg_req = segment_valid && !(term_raised && context_user[term_slot] != context_user[segment_slot]);
  assign term_repeat = context_repeat[term_slot];
  assign user = seg_req ? context_user[segment_slot] : context_user[term_slot];
  assign amp = context_amp[term_slot];
  assign channel = context_channel[segment_slot];

  // code tap
  logic [15:0] tap_row;
  logic [1:0]  code;

  assign tap_row = history[16 * context_delay[tap_slot] +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= tap_row[2 * context_user[tap_slot] +: 2];
    end
  end

  // Each contribution component is the sum or the difference of the term's components,
  // negated or not, as the two code bits select.
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;
  logic signed [13:0] term_sum;
  logic signed [13:0] term_difference;
  logic signed [13:0] pick_i;
  logic signed [13:0] pick_q;

  assign term_i = 14'(signed'(current[23:12]));
  assign term_q = 14'(signed'(current[11:0]));
  assign term_sum = term_i + term_q;
  assign term_difference = term_i - term_q;
  assign pick_i = (code[0] ^ code[1]) ? term_sum : term_difference;
  assign pick_q = (code[0] ^ code[1]) ? term_difference : term_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contrib_i <= '0;
      contrib_q <= '0;
    end else if (contrib_valid && context_active[contrib_slot]) begin
      contrib_i <= code[0] ? -pick_i : pick_i;
      contrib_q <= code[1] ? -pick_q : pick_q;
    end else begin
      contrib_i <= '0;
      contrib_q <= '0;
    end
  end

  assign own_below = context_active[subtract_slot] ? context_below[subtract_slot] : 2'd0;
  assign own_above = context_active[subtract_slot] ? context_above[subtract_slot] : 2'd0;

  // code bits delayed to the despread
  logic [1:0] code_delayed [CODE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CODE_DELAY; i++) begin
        code_delayed[i] <= '0;
      end
    end else begin
      code_delayed[0] <= code;
      for (int i = 1; i < CODE_DELAY; i++) begin
        code_delayed[i] <= code_delayed[i-1];
      end
    end
  end

  // despread input with the user's own signal added back
  logic signed [17:0] restored_i;
  logic signed [17:0] restored_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [13:0] residual_i;
  logic signed [13:0] residual_q;

  assign restored_i = 18'(signed'(residual[15:0])) + 18'(signed'(own_i));
  assign restored_q = 18'(signed'(residual[31:16])) + 18'(signed'(own_q));
  assign scaled_i = 16'(restored_i >>> 2);
  assign scaled_q = 16'(restored_q >>> 2);

  always_comb begin
    if (scaled_i > 16'sd2047) begin
      residual_i = 14'sd2047;
    end else if (scaled_i < -16'sd2048) begin
      residual_i = -14'sd2048;
    end else begin
      residual_i = 14'(scaled_i);
    end
    if (scaled_q > 16'sd2047) begin
      residual_q = 14'sd2047;
    end else if (scaled_q < -16'sd2048) begin
      residual_q = -14'sd2048;
    end else begin
      residual_q = 14'(scaled_q);
    end
  end

  // The despread product is likewise a sum or a difference of the input's components.
  // Its negation is left to the accumulator as an inverted word and a carry in, so that
  // the loop holds the adder alone.
  logic [1:0]         despread_code;
  logic signed [13:0] residual_sum;
  logic signed [13:0] residual_difference;
  logic signed [13:0] product_pick_i;
  logic signed [13:0] product_pick_q;
  logic               negate_i;
  logic               negate_q;
  logic signed [13:0] product_i;
  logic signed [13:0] product_q;
  logic               carry_i;
  logic               carry_q;

  assign despread_code = code_delayed[CODE_DELAY-1];
  assign residual_sum = residual_i + residual_q;
  assign residual_difference = residual_i - residual_q;
  assign product_pick_i = (despread_code[0] == despread_code[1]) ? residual_sum : residual_difference;
  assign product_pick_q = (despread_code[0] == despread_code[1]) ? residual_difference : residual_sum;
  assign negate_i = despread_code[0];
  assign negate_q = (despread_code[0] == despread_code[1]) ? !despread_code[0] : !despread_code[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      product_i <= negate_i ? ~product_pick_i : product_pick_i;
      product_q <= negate_q ? ~product_pick_q : product_pick_q;
      carry_i <= negate_i;
      carry_q <= negate_q;
    end
  end

  // accumulator
  logic               accumulate_use;
  logic               accumulate_start;
  logic               accumulate_end;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [19:0] next_i;
  logic signed [19:0] next_q;
  logic [4:0]         symbol;
  logic [4:0]         symbol_now;
  logic [4:0]         symbol_step;

  assign accumulate_use = accumulate_valid && context_active[accumulate_slot] && context_despread[accumulate_slot];
  assign accumulate_start = accumulate_first || ((accumulate_chip & context_mask[accumulate_slot]) == context_start_phase[accumulate_slot]);
  assign accumulate_end = accumulate_last || ((accumulate_chip & context_mask[accumulate_slot]) == context_end_phase[accumulate_slot]);
  assign next_i = (accumulate_start ? 20'sd0 : sum_i) + 20'(product_i) + 20'(carry_i);
  assign next_q = (accumulate_start ? 20'sd0 : sum_q) + 20'(product_q) + 20'(carry_q);
  assign symbol_step = context_up[accumulate_slot] ? 5'd1 : 5'h1f;

  always_comb begin
    if (!accumulate_start) begin
      symbol_now = symbol;
    end else if (accumulate_first) begin
      symbol_now = context_first_symbol[accumulate_slot];
    end else begin
      symbol_now = symbol + symbol_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      symbol <= '0;
    end else if (accumulate_use) begin
      sum_i <= next_i;
      sum_q <= next_q;
      symbol <= symbol_now;
    end
  end

  // segments waiting for the symbol unit, the head on the port and one behind it
  logic        segment_push;
  logic        segment_pop;
  logic        spare_valid;
  logic        spare_slot;
  logic [4:0]  spare_sym;
  logic [39:0] spare_z;

  logic        segment_load;
  logic        segment_clk;

  assign segment_push = accumulate_use && accumulate_end;
  assign segment_pop = seg_req && seg_gnt;

  // Outside these cycles every segment register keeps its value, so its clock stops.
  assign segment_load = clear || segment_push || segment_pop || (spare_valid && !segment_valid);

  pic_clock_gate u_segment_gate (
    .clk(clk),
    .enable(segment_load),
    .test_enable(test_enable),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_slot <= 1'b0;
      seg_sym <= '0;
      seg_z <= '0;
      spare_valid <= 1'b0;
      spare_slot <= 1'b0;
      spare_sym <= '0;
      spare_z <= '0;
    end else if (clear) begin
      segment_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (segment_pop || !segment_valid) begin
        if (spare_valid) begin
          segment_valid <= 1'b1;
          segment_slot <= spare_slot;
          seg_sym <= spare_sym;
          seg_z <= spare_z;
          spare_valid <= segment_push;
        end else begin
          segment_valid <= segment_push;
        end
        if (spare_valid && segment_push) begin
          spare_slot <= accumulate_slot;
          spare_sym <= symbol_now;
          spare_z <= {next_i, next_q};
        end else if (segment_push) begin
          segment_slot <= accumulate_slot;
          seg_sym <= symbol_now;
          seg_z <= {next_i, next_q};
        end
      end else if (segment_push) begin
        spare_valid <= 1'b1;
        spare_slot <= accumulate_slot;
        spare_sym <= symbol_now;
        spare_z <= {next_i, next_q};
      end
    end
  end

  assign seg_busy[0] = (segment_valid && !segment_slot) || (spare_valid && !spare_slot);
  assign seg_busy[1] = (segment_valid && segment_slot) || (spare_valid && spare_slot);

  /* verilator lint_off SYNCASYNCNET */

  // Each chip's despread must use the code bits that regenerated it (DR-2). A shadow of
  // the regeneration side, tagged with the slot and the chip's low bits, is compared at
  // the accumulator, which catches any misalignment of up to seven cycles.
  localparam int SHADOW_DEPTH = ACCUMULATE_CYCLE - CONTRIB_CYCLE + 1;

  logic [SHADOW_DEPTH-1:0][6:0] shadow;
  logic [1:0]                   despread_code_used;

  always_ff @(posedge clk) begin
    shadow[0] <= {contrib_valid && context_active[contrib_slot], contrib_slot, contrib_chip_low, code};
    for (int i = 1; i < SHADOW_DEPTH; i++) begin
      shadow[i] <= shadow[i-1];
    end
    despread_code_used <= despread_code;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !accumulate_use || shadow[SHADOW_DEPTH-1] == {1'b1, accumulate_slot, accumulate_chip[2:0], despread_code_used});

  // a boundary never pops an empty queue
  assert property (@(posedge clk) disable iff (!rst_n) !term_pop || queue_count != 2'd0);

  // a new segment always finds room
  assert property (@(posedge clk) disable iff (!rst_n) !segment_push || !spare_valid || segment_pop);

  /* verilator lint_on SYNCASYNCNET */

endmodule
