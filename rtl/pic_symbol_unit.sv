// The symbol unit keeps each user's estimates and stage sums, serves terms to the lanes,
// takes their segments and sends the soft symbols. Every user has 16 slots, and a symbol's
// slot counts on from the slot of the oldest live symbol, so slots stay distinct across a
// frame boundary. Lanes reach the unit through two round-robin arbiters, one term and one
// segment a cycle. Window ends, window starts and restarts move the oldest live symbol on,
// and after a window end the output scan sends the symbols that were passed.
module pic_symbol_unit
  import pic_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 test_enable,
  input  logic                 user_enable [USERS],
  input  logic [1:0]           user_sf [USERS],
  input  logic [7:0]           user_w1 [USERS],
  input  logic [7:0]           user_w2 [USERS],
  input  logic                 restart,
  input  logic [8:0]           restart_window,
  input  logic                 window_start,
  input  logic [8:0]           window_index,
  input  logic                 stage2,
  input  logic                 window_end,
  output logic                 busy,
  input  logic                 intake_enable,
  input  logic                 est_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          est_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 est_ready,
  output logic                 sym_valid,
  output logic [31:0]          sym_data,
  input  logic                 sym_ready,
  input  logic [2:0]           lane_user [LANES],
  input  logic [23:0]          lane_amp [LANES],
  input  logic [23:0]          lane_h [LANES],
  input  logic                 term_req [LANES],
  input  logic [4:0]           term_sym [LANES],
  input  logic                 term_repeat [LANES],
  output logic                 term_gnt [LANES],
  output logic                 term_rsp_valid,
  output logic [LANE_BITS-1:0] term_rsp_lane,
  output logic [23:0]          term_rsp_value,
  input  logic                 seg_req [LANES],
  input  logic [4:0]           seg_sym [LANES],
  input  logic [39:0]          seg_z [LANES],
  output logic                 seg_gnt [LANES],
  output logic                 idle,
  output logic [15:0]          missing_est,
  output logic [15:0]          late_est,
  output logic [15:0]          stale_est,
  output logic [15:0]          sym_drop,
  input  logic                 clear_missing,
  input  logic                 clear_late,
  input  logic                 clear_stale,
  input  logic                 clear_symdrop
);

  localparam int SLOTS = 16;
  localparam logic [15:0] FIRST_LOOKBACK_CHIP = 16'(FRAME_CHIPS - LOOKBACK);

  // symbol arithmetic for spreading factor code sf
  function automatic logic [15:0] window_low_chip(input logic [8:0] window);
    if (window == 9'd0) begin
      return FIRST_LOOKBACK_CHIP;
    end else begin
      return {window, 7'd0} - 16'(LOOKBACK);
    end
  endfunction

  function automatic logic [11:0] chip_symbol(input logic [15:0] chip, input logic [1:0] sf);
    return 12'(chip >> (4 + int'(sf)));
  endfunction

  function automatic logic [11:0] frame_symbols(input logic [1:0] sf);
    return 12'(2400 >> sf);
  endfunction

  // first symbol of a window, counted from the window's own first symbol
  function automatic logic signed [5:0] lookback_symbols(input logic [1:0] sf);
    case (sf)
      2'd0: return 6'sd4;
      2'd1: return 6'sd2;
      default: return 6'sd1;
    endcase
  endfunction

  function automatic logic signed [5:0] window_symbols(input logic [1:0] sf);
    return 6'(8 >> sf);
  endfunction

  // symbols passed when the window moves by delta, at most a full store
  function automatic logic [4:0] advance_symbols(input logic [8:0] delta, input logic [1:0] sf);
    logic [11:0] shifted;
    shifted = 12'(delta) << (3 - int'(sf));
    return (shifted >= 12'd16) ? 5'd16 : shifted[4:0];
  endfunction

  // stores
  logic signed [15:0] est_value [USERS][SLOTS];
  logic               est_present [USERS][SLOTS];
  logic signed [19:0] carry1 [USERS][SLOTS];
  logic               carry1_valid [USERS][SLOTS];
  logic signed [19:0] carry2 [USERS][SLOTS];
  logic               carry2_valid [USERS][SLOTS];
  logic               scan_pending [USERS][SLOTS];
  logic               scan_present [USERS][SLOTS];
  logic [3:0]         slot_low [USERS];

  // window state
  logic [8:0]  next_window;
  logic [15:0] next_low_chip;
  logic        window_started;
  logic [15:0] last_high_chip;
  logic        stage2_held;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_low_chip <= FIRST_LOOKBACK_CHIP;
      stage2_held <= 1'b0;
    end else begin
      next_low_chip <= window_low_chip(next_window);
      stage2_held <= stage2;
    end
  end

  // term requests
  logic [LANES-1:0] term_request;
  logic [LANES-1:0] term_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_term_port
    assign term_request[l] = term_req[l];
    assign term_gnt[l] = term_grant[l];
  end

  pic_round_robin #(
    .WIDTH(LANES)
  ) u_term_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(term_request),
    .grant(term_grant)
  );

  logic [LANE_BITS-1:0] term_grant_lane;
  logic [2:0]           term_grant_user;
  logic [4:0]           term_grant_symbol;
  logic [23:0]          term_grant_amp;
  logic                 term_grant_repeat;

  always_comb begin
    term_grant_repeat = 1'b0;
    term_grant_lane = '0;
    term_grant_user = '0;
    term_grant_symbol = '0;
    term_grant_amp = '0;
    for (int l = 0; l < LANES; l++) begin
      if (term_grant[l]) begin
        term_grant_lane = term_grant_lane | LANE_BITS'(l);
        term_grant_user = term_grant_user | lane_user[l];
        term_grant_symbol = term_grant_symbol | term_sym[l];
        term_grant_amp = term_grant_amp | lane_amp[l];
        term_grant_repeat = term_grant_repeat | term_repeat[l];
      end
    end
  end

  // granted request
  logic                 ta_valid;
  logic [LANE_BITS-1:0] ta_lane;
  logic [2:0]           ta_user;
  logic signed [4:0]    ta_symbol;
  logic [23:0]          ta_amp;
  logic                 ta_stage2;
  logic                 ta_repeat;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ta_valid <= 1'b0;
    end else begin
      ta_valid <= (term_request != '0);
    end
  end

  always_ff @(posedge clk) begin
    ta_lane <= term_grant_lane;
    ta_user <= term_grant_user;
    ta_symbol <= term_grant_symbol;
    ta_amp <= term_grant_amp;
    ta_stage2 <= stage2_held;
    ta_repeat <= term_grant_repeat;
  end

  // slot of the requested symbol
  logic [1:0]        ta_sf;
  logic signed [5:0] ta_distance;
  logic              tb_valid;
  logic [LANE_BITS-1:0] tb_lane;
  logic [2:0]        tb_user;
  logic [3:0]        tb_slot;
  logic              tb_ended;
  logic              tb_stage2;
  logic              tb_repeat;
  logic [7:0]        tb_weight;
  logic [23:0]       tb_amp;

  assign ta_sf = user_sf[ta_user];
  assign ta_distance = lookback_symbols(ta_sf) + 6'(ta_symbol);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tb_valid <= 1'b0;
    end else begin
      tb_valid <= ta_valid;
    end
  end

  // A symbol below the next window's first symbol has ended in this window, so stage 2
  // regenerates it from its stage-1 sum.
  always_ff @(posedge clk) begin
    tb_lane <= ta_lane;
    tb_user <= ta_user;
    tb_slot <= slot_low[ta_user] + ta_distance[3:0];
    tb_ended <= (ta_distance < window_symbols(ta_sf));
    tb_stage2 <= ta_stage2;
    tb_repeat <= ta_repeat;
    tb_weight <= ta_stage2 ? user_w2[ta_user] : user_w1[ta_user];
    tb_amp <= ta_amp;
  end

  // store read and estimate choice
  logic signed [15:0] tb_value;
  logic               tb_present;
  logic signed [19:0] carry1_read;
  logic [2:0]         carry1_user;
  logic [3:0]         carry1_slot;
  logic signed [15:0] tb_estimate;
  logic               tb_missing;

  assign tb_value = est_value[tb_user][tb_slot];
  assign tb_present = est_present[tb_user][tb_slot];
  // A carry slot is cleared through its valid bit, so that its value flops see one
  // source and one enable.
  assign carry1_read = carry1_valid[carry1_user][carry1_slot] ? carry1[carry1_user][carry1_slot] : 20'sd0;
  // A despread-only pass asks for its group's terms again; those are not counted twice.
  assign tb_missing = tb_valid && !tb_stage2 && !tb_present && !tb_repeat;

  always_comb begin
    if (tb_stage2 && tb_ended) begin
      tb_estimate = saturate16(carry1_read);
    end else if (tb_present) begin
      tb_estimate = tb_value;
    end else begin
      tb_estimate = '0;
    end
  end

  logic                 tc_valid;
  logic [LANE_BITS-1:0] tc_lane;
  logic signed [15:0]   tc_estimate;
  logic [7:0]           tc_weight;
  logic [23:0]          tc_amp;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tc_valid <= 1'b0;
    end else begin
      tc_valid <= tb_valid;
    end
  end

  always_ff @(posedge clk) begin
    tc_lane <= tb_lane;
    tc_estimate <= tb_estimate;
    tc_weight <= tb_weight;
    tc_amp <= tb_amp;
  end

  logic signed [11:0] term_i;
  logic signed [11:0] term_q;
  logic               term_busy;

  pic_term_scale #(
    .TAG_BITS(LANE_BITS)
  ) u_term_scale (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(tc_valid),
    .in_tag(tc_lane),
    .estimate(tc_estimate),
    .weight(tc_weight),
    .amp_i(tc_amp[23:12]),
    .amp_q(tc_amp[11:0]),
    .out_valid(term_rsp_valid),
    .out_tag(term_rsp_lane),
    .term_i(term_i),
    .term_q(term_q),
    .busy(term_busy)
  );

  assign term_rsp_value = {term_i, term_q};

  // segments
  logic [LANES-1:0] seg_request;
  logic [LANES-1:0] seg_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_seg_port
    assign seg_request[l] = seg_req[l];
    assign seg_gnt[l] = seg_grant[l];
  end

  pic_round_robin #(
    .WIDTH(LANES)
  ) u_seg_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(seg_request),
    .grant(seg_grant)
  );

  logic [2:0]  seg_grant_user;
  logic [4:0]  seg_grant_symbol;
  logic [39:0] seg_grant_sum;
  logic [23:0] seg_grant_channel;

  always_comb begin
    seg_grant_user = '0;
    seg_grant_symbol = '0;
    seg_grant_sum = '0;
    seg_grant_channel = '0;
    for (int l = 0; l < LANES; l++) begin
      if (seg_grant[l]) begin
        seg_grant_user = seg_grant_user | lane_user[l];
        seg_grant_symbol = seg_grant_symbol | seg_sym[l];
        seg_grant_sum = seg_grant_sum | seg_z[l];
        seg_grant_channel = seg_grant_channel | lane_h[l];
      end
    end
  end

  logic              sa_valid;
  logic [2:0]        sa_user;
  logic signed [4:0] sa_symbol;
  logic [39:0]       sa_sum;
  logic [23:0]       sa_channel;
  logic              sa_stage2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sa_valid <= 1'b0;
    end else begin
      sa_valid <= (seg_request != '0);
    end
  end

  always_ff @(posedge clk) begin
    sa_user <= seg_grant_user;
    sa_symbol <= seg_grant_symbol;
    sa_sum <= seg_grant_sum;
    sa_channel <= seg_grant_channel;
    sa_stage2 <= stage2_held;
  end

  logic signed [5:0] sa_distance;
  logic [3:0]        sa_slot;
  logic              product_valid;
  logic [7:0]        product_tag;
  logic signed [19:0] product;
  logic              product_busy;

  assign sa_distance = lookback_symbols(user_sf[sa_user]) + 6'(sa_symbol);
  assign sa_slot = slot_low[sa_user] + sa_distance[3:0];

  pic_segment_product #(
    .TAG_BITS(8)
  ) u_segment_product (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(sa_valid),
    .in_tag({sa_user, sa_slot, sa_stage2}),
    .sum_i(sa_sum[39:20]),
    .sum_q(sa_sum[19:0]),
    .channel_i(sa_channel[23:12]),
    .channel_q(sa_channel[11:0]),
    .out_valid(product_valid),
    .out_tag(product_tag),
    .product(product),
    .busy(product_busy)
  );

  // carry read, with the sum of the update one step ahead forwarded when it hits the
  // same slot, because that update is written only at the end of this cycle
  logic [2:0]         pd_user;
  logic [3:0]         pd_slot;
  logic               pd_stage2;
  logic signed [19:0] carry2_read;
  logic [2:0]         carry2_user;
  logic [3:0]         carry2_slot;
  logic               rd_valid;
  logic [2:0]         rd_user;
  logic [3:0]         rd_slot;
  logic               rd_stage2;
  logic signed [19:0] rd_product;
  logic signed [19:0] rd_old;
  logic signed [19:0] update_sum;
  logic               forward;

  assign pd_user = product_tag[7:5];
  assign pd_slot = product_tag[4:1];
  assign pd_stage2 = product_tag[0];
  assign carry2_read = carry2_valid[carry2_user][carry2_slot] ? carry2[carry2_user][carry2_slot] : 20'sd0;
  assign update_sum = rd_old + rd_product;
  assign forward = rd_valid && (rd_user == pd_user) && (rd_slot == pd_slot) && (rd_stage2 == pd_stage2);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_user <= pd_user;
    rd_slot <= pd_slot;
    rd_stage2 <= pd_stage2;
    rd_product <= product;
    if (forward) begin
      rd_old <= update_sum;
    end else if (pd_stage2) begin
      rd_old <= carry2_read;
    end else begin
      rd_old <= carry1_read;
    end
  end

  // events, taken in order between estimate evaluations
  logic       restart_pending;
  logic [8:0] restart_target;
  logic       start_pending;
  logic [8:0] start_target;
  logic       end_pending;
  logic [8:0] end_target;
  logic       any_pending;
  logic       pipes_idle;

  assign pipes_idle = !ta_valid && !tb_valid && !tc_valid && !term_busy && !sa_valid && !product_busy && !rd_valid;
  assign idle = pipes_idle && (term_request == '0) && (seg_request == '0);
  assign any_pending = restart_pending || start_pending || end_pending;

  typedef enum logic {
    CONTROL_IDLE,
    CONTROL_ADVANCE
  } control_state_t;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_NEW,
    BUFFER_HELD
  } buffer_state_t;

  control_state_t control;
  buffer_state_t  buffer;
  logic [1:0]     eval_phase;
  logic           event_go;
  logic           do_restart;
  logic           do_end;
  logic           do_start;
  logic           drop_scan;

  assign event_go = any_pending && (eval_phase == 2'd0) && (buffer != BUFFER_NEW) && (control == CONTROL_IDLE) && pipes_idle;
  assign do_restart = event_go && restart_pending;
  assign do_end = event_go && !restart_pending && end_pending;
  assign do_start = event_go && !restart_pending && !end_pending && start_pending;

  // a new scan or a window start cuts the scan in progress
  assign drop_scan = do_end || do_start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_pending <= 1'b0;
      restart_target <= '0;
      start_pending <= 1'b0;
      start_target <= '0;
      end_pending <= 1'b0;
      end_target <= '0;
    end else begin
      if (restart) begin
        restart_pending <= 1'b1;
        restart_target <= restart_window;
      end else if (do_restart) begin
        restart_pending <= 1'b0;
      end

      if (window_start) begin
        start_pending <= 1'b1;
        start_target <= window_index;
      end else if (do_start) begin
        start_pending <= 1'b0;
      end

      if (window_end) begin
        end_pending <= 1'b1;
        end_target <= (window_index == 9'(FRAME_WINDOWS - 1)) ? 9'd0 : window_index + 9'd1;
      end else if (do_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  // window moves
  logic [8:0]  move_target;
  logic [8:0]  move_delta_raw;
  logic [8:0]  move_delta;
  logic [8:0]  advance_target;
  logic [8:0]  advance_delta;
  logic        advance_output;
  logic [2:0]  advance_user;
  logic        advance_enable [USERS];
  logic [1:0]  advance_sf [USERS];
  logic [1:0]  scan_sf [USERS];
  logic [4:0]  advance_count;
  logic [15:0] advance_mask;
  logic        advance_scanned;
  logic        advance_last;
  logic        scan_start;
  logic [8:0]  scan_window;
  logic [8:0]  scan_delta;
  logic [7:0]  scan_users;
  logic [6:0]  scan_left;
  logic        scan_sent;

  assign move_target = do_end ? end_target : start_target;
  assign move_delta_raw = move_target - next_window;
  assign move_delta = (move_target < next_window) ? move_delta_raw + 9'(FRAME_WINDOWS) : move_delta_raw;

  assign advance_count = advance_symbols(advance_delta, advance_sf[advance_user]);
  assign advance_scanned = advance_output && advance_enable[advance_user] && (advance_count != 5'd0);
  assign advance_last = (control == CONTROL_ADVANCE) && (advance_user == 3'd7);

  // slots from the oldest live one on, rotated into place
  always_comb begin
    logic [31:0] doubled;
    for (int s = 0; s < SLOTS; s++) begin
      doubled[s] = (5'(s) < advance_count);
      doubled[s + SLOTS] = (5'(s) < advance_count);
    end
    doubled = doubled << slot_low[advance_user];
    advance_mask = doubled[31:16];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control <= CONTROL_IDLE;
      next_window <= '0;
      window_started <= 1'b0;
      last_high_chip <= '0;
      advance_target <= '0;
      advance_delta <= '0;
      advance_output <= 1'b0;
      advance_user <= '0;
      advance_enable <= '{default: 1'b0};
      advance_sf <= '{default: 2'd0};
      scan_sf <= '{default: 2'd0};
      scan_window <= '0;
      scan_delta <= '0;
      scan_users <= '0;
    end else if (do_restart) begin
      control <= CONTROL_IDLE;
      next_window <= restart_target;
      window_started <= 1'b0;
      scan_users <= '0;
    end else if (control == CONTROL_ADVANCE) begin
      scan_users[advance_user] <= advance_scanned;
      advance_user <= advance_user + 3'd1;
      if (advance_last) begin
        control <= CONTROL_IDLE;
        next_window <= advance_target;
        scan_window <= next_window;
        scan_delta <= advance_delta;
        scan_sf <= advance_sf;
      end
    end else if (do_end || do_start) begin
      advance_target <= move_target;
      advance_delta <= move_delta;
      advance_output <= do_end;
      advance_user <= '0;
      // the window's own enables and spreading factors, ahead of any write that waited through it
      advance_enable <= user_enable;
      advance_sf <= user_sf;
      if (do_end || move_delta != 9'd0) begin
        control <= CONTROL_ADVANCE;
      end
      if (do_start) begin
        window_started <= 1'b1;
        last_high_chip <= {start_target, 7'h7f};
      end
    end
  end

  assign scan_start = advance_last && advance_output;

  // estimate intake
  logic [2:0]  buffer_user;
  logic [11:0] buffer_symbol;
  logic signed [15:0] buffer_value;
  logic        recheck;
  logic        eval_go;
  logic        accept;

  assign est_ready = intake_enable && (buffer == BUFFER_EMPTY) && !any_pending && (control == CONTROL_IDLE);
  assign accept = est_valid && est_ready;
  assign eval_go = (eval_phase == 2'd0) && (control == CONTROL_IDLE) && ((buffer == BUFFER_NEW) || ((buffer == BUFFER_HELD) && recheck && intake_enable && !any_pending));

  // distances from the oldest live symbol and from the last started window's end
  logic [1:0]         buffer_sf;
  logic signed [12:0] low_distance;
  logic signed [12:0] high_distance;
  logic [11:0]        e1_symbols;
  logic signed [12:0] e1_low_distance;
  logic signed [12:0] e1_high_distance;
  logic [3:0]         e1_slot_low;
  logic               e1_started;

  assign buffer_sf = user_sf[buffer_user];
  assign low_distance = $signed({1'b0, buffer_symbol}) - $signed({1'b0, chip_symbol(next_low_chip, buffer_sf)});
  assign high_distance = $signed({1'b0, chip_symbol(last_high_chip, buffer_sf)}) - $signed({1'b0, buffer_symbol});

  // The oldest live chip is registered one cycle after a window move. An evaluation starts
  // no earlier than that cycle, and its distances are loaded again in the next one, so the
  // applied result always sees the moved window.
  always_ff @(posedge clk) begin
    e1_symbols <= frame_symbols(buffer_sf);
    e1_low_distance <= low_distance;
    e1_high_distance <= high_distance;
    e1_slot_low <= slot_low[buffer_user];
    e1_started <= window_started;
  end

  logic [12:0] e2_distance;
  logic [12:0] e2_high;
  logic        e2_store;
  logic        e2_stale;
  logic        e2_late;
  logic [3:0]  e2_slot;
  logic [12:0] distance_wrapped;
  logic [12:0] high_wrapped;

  assign distance_wrapped = (e1_low_distance < 0) ? 13'(e1_low_distance) + 13'(e1_symbols) : 13'(e1_low_distance);
  assign high_wrapped = (e1_high_distance < 0) ? 13'(e1_high_distance) + 13'(e1_symbols) : 13'(e1_high_distance);
  assign e2_distance = distance_wrapped;
  assign e2_high = high_wrapped;

  // A symbol number past the end of the frame never wraps below half a frame, so it is
  // dropped as stale rather than held for good.
  always_ff @(posedge clk) begin
    e2_store <= (e2_distance < 13'd16);
    e2_stale <= (e2_distance >= 13'(e1_symbols >> 1));
    e2_late <= e1_started && (e2_high < 13'(e1_symbols >> 1));
    e2_slot <= e1_slot_low + e2_distance[3:0];
  end

  logic apply;
  logic apply_store;

  assign apply = (eval_phase == 2'd3);
  assign apply_store = apply && e2_store;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer <= BUFFER_EMPTY;
      buffer_user <= '0;
      buffer_symbol <= '0;
      buffer_value <= '0;
      eval_phase <= '0;
      recheck <= 1'b0;
    end else begin
      if (accept) begin
        buffer <= BUFFER_NEW;
        buffer_user <= est_data[63:61];
        buffer_symbol <= est_data[59:48];
        buffer_value <= est_data[15:0];
      end else if (apply) begin
        buffer <= (e2_store || e2_stale) ? BUFFER_EMPTY : BUFFER_HELD;
      end

      if (eval_go) begin
        eval_phase <= 2'd1;
      end else if (eval_phase != 2'd0) begin
        eval_phase <= eval_phase + 2'd1;
      end

      if (do_restart || do_start || advance_last) begin
        recheck <= 1'b1;
      end else if (eval_go) begin
        recheck <= 1'b0;
      end
    end
  end

  // output scan
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_USER,
    SCAN_LOAD,
    SCAN_WAIT
  } scan_state_t;

  scan_state_t scan_state;
  logic [2:0]  scan_user;
  logic [4:0]  scan_count;
  logic [4:0]  scan_total;
  logic [3:0]  scan_slot;
  logic [11:0] scan_symbol;
  logic [4:0]  scan_user_count;
  logic [11:0] scan_symbols;
  logic        scan_user_last;

  assign scan_user_count = advance_symbols(scan_delta, scan_sf[scan_user]);
  assign scan_symbols = frame_symbols(scan_sf[scan_user]);
  assign scan_sent = (scan_state == SCAN_WAIT) && sym_ready;
  assign scan_user_last = (scan_user == 3'd7);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_user <= '0;
      scan_count <= '0;
      scan_total <= '0;
      scan_slot <= '0;
      scan_symbol <= '0;
      sym_valid <= 1'b0;
      sym_data <= '0;
    end else if (do_restart || drop_scan) begin
      // a word on offer stays until it is taken; only the symbols behind it are dropped
      scan_state <= SCAN_IDLE;
      if (sym_ready) begin
        sym_valid <= 1'b0;
      end
    end else begin
      if (sym_valid && sym_ready) begin
        sym_valid <= 1'b0;
      end
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_start) begin
            scan_state <= SCAN_USER;
            scan_user <= '0;
          end
        end
        SCAN_USER: begin
          if (scan_users[scan_user]) begin
            scan_state <= SCAN_LOAD;
            scan_count <= '0;
            scan_total <= scan_user_count;
            scan_slot <= slot_low[scan_user] - scan_user_count[3:0];
            scan_symbol <= chip_symbol(window_low_chip(scan_window), scan_sf[scan_user]);
          end else if (scan_user_last) begin
            scan_state <= SCAN_IDLE;
          end else begin
            scan_user <= scan_user + 3'd1;
          end
        end
        SCAN_LOAD: begin
          if (!sym_valid || sym_ready) begin
            scan_state <= SCAN_WAIT;
            sym_valid <= 1'b1;
            sym_data <= {scan_user, scan_symbol, !scan_present[scan_user][scan_slot], saturate16(carry2_read)};
          end
        end
        default: begin
          if (sym_ready) begin
            sym_valid <= 1'b0;
            scan_count <= scan_count + 5'd1;
            scan_slot <= scan_slot + 4'd1;
            scan_symbol <= (scan_symbol == scan_symbols - 12'd1) ? 12'd0 : scan_symbol + 12'd1;
            if (scan_count + 5'd1 != scan_total) begin
              scan_state <= SCAN_LOAD;
            end else if (scan_user_last) begin
              scan_state <= SCAN_IDLE;
            end else begin
              scan_state <= SCAN_USER;
              scan_user <= scan_user + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // symbols still to send, counted as dropped when the scan is cut
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_left <= '0;
    end else if (do_restart || drop_scan) begin
      scan_left <= '0;
    end else if (control == CONTROL_ADVANCE && advance_scanned) begin
      scan_left <= scan_left + 7'(advance_count);
    end else if (scan_sent) begin
      scan_left <= scan_left - 7'd1;
    end
  end

  // Work left once the block stops: an event or window move, the output scan, a symbol on
  // offer, an estimate being decided, or a stage change not yet taken in.
  assign busy = any_pending || (control == CONTROL_ADVANCE) || (scan_state != SCAN_IDLE) || sym_valid || (buffer == BUFFER_NEW) || (eval_phase != 2'd0) || (stage2 != stage2_held);

  // carry read ports, shared by stage and by the scan
  assign carry1_user = stage2_held ? tb_user : pd_user;
  assign carry1_slot = stage2_held ? tb_slot : pd_slot;
  assign carry2_user = (scan_state != SCAN_IDLE) ? scan_user : pd_user;
  assign carry2_slot = (scan_state != SCAN_IDLE) ? scan_slot : pd_slot;

  // store clocks
  // Each store is written a few cycles in a hundred, so its clock runs only in the cycles in
  // which some entry of it can load: a write, a restart, an advance or a scan step.
  logic estimate_load;
  logic carry1_load;
  logic carry2_load;
  logic estimate_clk;
  logic carry1_clk;
  logic carry2_clk;

  assign estimate_load = apply_store || do_restart || (control == CONTROL_ADVANCE);
  assign carry1_load = (rd_valid && !rd_stage2) || do_restart || (control == CONTROL_ADVANCE);
  assign carry2_load = (rd_valid && rd_stage2) || do_restart || drop_scan || scan_sent || (control == CONTROL_ADVANCE);

  pic_clock_gate u_estimate_gate (
    .clk(clk),
    .enable(estimate_load),
    .test_enable(test_enable),
    .gated_clk(estimate_clk)
  );

  pic_clock_gate u_carry1_gate (
    .clk(clk),
    .enable(carry1_load),
    .test_enable(test_enable),
    .gated_clk(carry1_clk)
  );

  pic_clock_gate u_carry2_gate (
    .clk(clk),
    .enable(carry2_load),
    .test_enable(test_enable),
    .gated_clk(carry2_clk)
  );

  // store writes
  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic advance_here;

    assign advance_here = (control == CONTROL_ADVANCE) && (advance_user == 3'(u));

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_low[u] <= '0;
      end else if (do_restart) begin
        slot_low[u] <= '0;
      end else if (advance_here) begin
        slot_low[u] <= slot_low[u] + advance_count[3:0];
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic passed;
      logic estimate_write;
      logic carry_write;
      logic scan_clear;

      assign passed = advance_here && advance_mask[s];
      assign estimate_write = apply_store && (buffer_user == 3'(u)) && (e2_slot == 4'(s));
      assign carry_write = rd_valid && (rd_user == 3'(u)) && (rd_slot == 4'(s));
      assign scan_clear = scan_sent && (scan_user == 3'(u)) && (scan_slot == 4'(s));

      // Value flops have no reset because their valid bits guard them.
      always_ff @(posedge estimate_clk) begin
        if (estimate_write) begin
          est_value[u][s] <= buffer_value;
        end
      end

      always_ff @(posedge estimate_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          est_present[u][s] <= 1'b0;
        end else if (do_restart || passed) begin
          est_present[u][s] <= 1'b0;
        end else if (estimate_write) begin
          est_present[u][s] <= 1'b1;
        end
      end

      always_ff @(posedge carry1_clk) begin
        if (carry_write && !rd_stage2) begin
          carry1[u][s] <= update_sum;
        end
      end

      always_ff @(posedge carry1_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          carry1_valid[u][s] <= 1'b0;
        end else if (do_restart || passed) begin
          carry1_valid[u][s] <= 1'b0;
        end else if (carry_write && !rd_stage2) begin
          carry1_valid[u][s] <= 1'b1;
        end
      end

      always_ff @(posedge carry2_clk) begin
        if (carry_write && rd_stage2) begin
          carry2[u][s] <= update_sum;
        end
      end

      // Passed symbols keep their stage-2 sum until the scan has read it.
      always_ff @(posedge carry2_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          carry2_valid[u][s] <= 1'b0;
        end else if (do_restart || (drop_scan && scan_pending[u][s]) || scan_clear || (passed && !advance_scanned)) begin
          carry2_valid[u][s] <= 1'b0;
        end else if (carry_write && rd_stage2) begin
          carry2_valid[u][s] <= 1'b1;
        end
      end

      always_ff @(posedge carry2_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          scan_pending[u][s] <= 1'b0;
        end else if (do_restart || drop_scan || scan_clear) begin
          scan_pending[u][s] <= 1'b0;
        end else if (passed && advance_scanned) begin
          scan_pending[u][s] <= 1'b1;
        end
      end

      always_ff @(posedge carry2_clk) begin
        if (passed && advance_scanned) begin
          scan_present[u][s] <= est_present[u][s];
        end
      end
    end
  end

  // status counters
  pic_status_counter u_missing (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear_missing),
    .step(tb_missing),
    .count(missing_est)
  );

  pic_status_counter u_late (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear_late),
    .step(apply_store && e2_late),
    .count(late_est)
  );

  pic_status_counter u_stale (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear_stale),
    .step(apply && !e2_store && e2_stale),
    .count(stale_est)
  );

  pic_status_counter #(
    .STEP_BITS(7)
  ) u_sym_drop (
    .clk(clk),
    .rst_n(core_rst_n),
    .clear(clear_symdrop),
    .step(drop_scan ? scan_left - 7'(sym_valid && scan_state == SCAN_WAIT) : 7'd0),
    .count(sym_drop)
  );

  // checks
  /* verilator lint_off SYNCASYNCNET */

  // every requested symbol lies in the store
  assert property (@(posedge clk) disable iff (!core_rst_n) !ta_valid || (ta_distance >= 0 && ta_distance < 6'(SLOTS)));
  assert property (@(posedge clk) disable iff (!core_rst_n) !sa_valid || (sa_distance >= 0 && sa_distance < 6'(SLOTS)));

  // the stage changes only with nothing in flight
  assert property (@(posedge clk) disable iff (!core_rst_n) (stage2 == stage2_held) || idle);

  /* verilator lint_on SYNCASYNCNET */

endmodule
