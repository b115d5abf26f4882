// Window sequencer and register port.
// The sequencer follows the front end's chip pointer, restarts the code generators from
// the frame window it samples and starts a window at each tick. A window reads the 64
// finger words, groups each stream's fingers by next fit into passes, and runs them with
// the passes' finger contexts loaded into the lanes one pass ahead. Chips are dispatched one a
// cycle, and a stall from any lane holds the dispatch for an even number of cycles.
module pic_sequencer
  import pic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // front-end crossing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  ptr_gray,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  frame_window,
  input  logic        front_end_alive,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // user configuration
  output logic [23:0] user_code [USERS],
  output logic [1:0]  user_sf [USERS],
  output logic [6:0]  user_chan [USERS],
  output logic        user_enable [USERS],
  output logic [7:0]  user_w1 [USERS],
  output logic [7:0]  user_w2 [USERS],

  // code generators
  output logic        code_restart,
  output logic [15:0] code_restart_chip,
  output logic        code_gen_start,
  output logic [7:0]  code_gen_count,
  output logic        hist_load,
  output logic [15:0] hist_base,
  output logic        hist_req,
  output logic        hist_up,
  output logic [15:0] hist_chip,
  input  logic        code_busy,

  // symbol unit
  output logic        symbol_restart,
  output logic [8:0]  restart_window,
  output logic        window_start,
  output logic [8:0]  window_index,
  output logic        stage2,
  output logic        window_end,
  output logic        intake_enable,
  input  logic        symbol_idle,
  input  logic [15:0] missing_est,
  input  logic [15:0] late_est,
  input  logic [15:0] stale_est,
  input  logic [15:0] sym_drop,
  output logic        clear_missing,
  output logic        clear_late,
  output logic        clear_stale,
  output logic        clear_symdrop,

  // lane context load
  output logic [LANES-1:0] lane_load,
  output logic        load_slot,
  output logic        load_active,
  output logic        load_stage2,
  output logic        load_despread,
  output logic        load_repeat,
  output logic        load_up,
  output logic [5:0]  load_delay,
  output logic [1:0]  load_sf,
  output logic [2:0]  load_user,
  output logic [23:0] load_amp,
  output logic [23:0] load_channel,
  output logic [1:0]  load_below,
  output logic [1:0]  load_above,
  output logic [4:0]  load_first_symbol,
  output logic [3:0]  load_symbols,
  output logic        lane_release,
  output logic        release_slot,
  output logic        lane_clear,
  output logic [LANES-1:0] lane_enable,

  // dispatch decision
  output logic        candidate_valid,
  output logic        candidate_slot,
  output logic        candidate_first,
  output logic        candidate_last,
  output logic [6:0]  candidate_chip,
  output logic        dispatch,
  input  logic [LANES-1:0] lane_stall,
  input  logic [LANES-1:0] lane_segment_busy0,
  input  logic [LANES-1:0] lane_segment_busy1,

  // chip pipeline
  output logic        pipe_valid [PIPE_DEPTH],
  output logic        pipe_slot [PIPE_DEPTH],
  output logic        pipe_first [PIPE_DEPTH],
  output logic        pipe_last [PIPE_DEPTH],
  output logic [6:0]  pipe_chip [PIPE_DEPTH],
  output logic [1:0]  dispatch_stream,
  output logic [1:0]  dispatch_mode,
  output logic        flush,

  // regeneration and residual output
  output logic [1:0]  window_low,
  output logic        passes_active,
  output logic        output_start,
  output logic [1:0]  output_window,
  output logic        output_cut,
  input  logic        output_drop,
  output logic        run_level
);

  localparam logic [8:0]  LAST_WINDOW = 9'(FRAME_WINDOWS - 1);

  // frame arithmetic
  function automatic logic [8:0] window_add(input logic [8:0] window, input int offset);
    int sum;
    sum = int'(window) + offset;
    if (sum >= FRAME_WINDOWS) begin
      sum = sum - FRAME_WINDOWS;
    end
    if (sum < 0) begin
      sum = sum + FRAME_WINDOWS;
    end
    return 9'(sum);
  endfunction

  function automatic logic [15:0] chip_add(input logic [15:0] chip, input int offset);
    int sum;
    sum = int'(chip) + offset;
    if (sum >= FRAME_CHIPS) begin
      sum = sum - FRAME_CHIPS;
    end
    if (sum < 0) begin
      sum = sum + FRAME_CHIPS;
    end
    return 16'(sum);
  endfunction

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // The core needs the pointer only to 32 chips, and the top four bits of a Gray count
  // are the Gray count of its top four bits, so only those cross.
  logic [3:0] pointer_sync;
  logic [3:0] pointer_gray;
  logic [2:0] pointer;
  logic       pointer_top;
  logic       alive_sync;
  logic       hold;
  logic       hold_last;
  logic       in_window_middle;
  logic       tick;

  pic_sync #(
    .WIDTH(4)
  ) u_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ptr_gray[8:5]),
    .q(pointer_sync)
  );

  pic_sync #(
    .WIDTH(1)
  ) u_hold_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(front_end_alive),
    .q(alive_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_gray <= '0;
      pointer <= '0;
      pointer_top <= 1'b0;
      hold_last <= 1'b1;
    end else begin
      pointer_gray <= pointer_sync;
      // binary bits 7 to 5
      for (int i = 0; i < 3; i++) begin
        pointer[i] <= ^(pointer_gray >> i);
      end
      pointer_top <= pointer[2];
      hold_last <= hold;
    end
  end

  assign hold = !alive_sync;
  assign in_window_middle = (pointer[1:0] == 2'b01) || (pointer[1:0] == 2'b10);
  assign tick = !hold && (pointer[2] != pointer_top);

  // register file
  logic        run;
  logic        run_last;
  logic [31:0] finger_low;
  logic [15:0] late_window_count;
  logic [15:0] abandoned_count;
  logic [15:0] res_drop_count;
  logic [15:0] window_cycles_max;
  logic [8:0]  last_window;
  logic [8:0]  first_window;

  // register port states
  localparam logic [2:0] PORT_IDLE = 3'd0;
  localparam logic [2:0] PORT_EXECUTE = 3'd1;
  localparam logic [2:0] PORT_TABLE = 3'd2;
  localparam logic [2:0] PORT_TABLE_DATA = 3'd3;
  localparam logic [2:0] PORT_ACK = 3'd4;
  localparam logic [2:0] PORT_SETTLE = 3'd5;
  localparam logic [2:0] PORT_SETTLE_LAST = 3'd6;

  logic [2:0]  port_state;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_serve;
  logic [31:0] register_value;
  logic        write_strobe;

  // window states
  localparam logic [2:0] WINDOW_IDLE = 3'd0;
  localparam logic [2:0] WINDOW_SCAN = 3'd1;
  localparam logic [2:0] WINDOW_HISTORY = 3'd2;
  localparam logic [2:0] WINDOW_PASSES = 3'd3;
  localparam logic [2:0] WINDOW_END = 3'd4;
  localparam logic [2:0] WINDOW_GEN = 3'd5;
  localparam logic [2:0] WINDOW_GEN_WAIT = 3'd6;

  logic [2:0] window_state;
  logic [2:0] end_count;
  logic       processing;
  logic       tick_pending;
  logic [8:0] tick_window;
  logic [8:0] pending_window;
  logic       first_reached;
  logic [2:0] gen_owed;
  logic       window_begin;
  logic       window_drop;
  logic       abandon;

  // restart states
  localparam logic [2:0] RESTART_OFF = 3'd0;
  localparam logic [2:0] RESTART_SAMPLE = 3'd1;
  localparam logic [2:0] RESTART_FORWARD = 3'd2;
  localparam logic [2:0] RESTART_FORWARD_WAIT = 3'd3;
  localparam logic [2:0] RESTART_ROWS = 3'd4;
  localparam logic [2:0] RESTART_ROWS_WAIT = 3'd5;
  localparam logic [2:0] RESTART_DONE = 3'd6;

  logic [2:0] restart_state;
  logic       restart_rows;
  logic       window_rows;
  logic       restart_decided;
  logic       restart_done;
  logic       restart_trigger;
  logic       restart_take;
  logic [8:0] restart_first;

  assign processing = (window_state == WINDOW_SCAN) || (window_state == WINDOW_HISTORY) || (window_state == WINDOW_PASSES) || (window_state == WINDOW_END);
  assign restart_decided = (restart_state != RESTART_OFF) && (restart_state != RESTART_SAMPLE);
  assign restart_done = (restart_state == RESTART_DONE);

  // register port
  assign port_serve = (port_state == PORT_IDLE) && reg_req && !processing && !tick_pending;
  assign write_strobe = (port_state == PORT_EXECUTE) && port_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      port_we <= 1'b0;
      port_addr <= '0;
      port_wdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_serve) begin
            port_state <= PORT_SETTLE;
            port_we <= reg_we;
            port_addr <= reg_addr;
            port_wdata <= reg_wdata;
          end
        end
        // Two cycles pass before an access executes, so that a read arriving with a
        // front-end reset sees the hold through its synchronizer.
        PORT_SETTLE: begin
          port_state <= PORT_SETTLE_LAST;
        end
        PORT_SETTLE_LAST: begin
          port_state <= PORT_EXECUTE;
        end
        PORT_EXECUTE: begin
          port_state <= (port_addr[7] && !port_we) ? PORT_TABLE : PORT_ACK;
        end
        PORT_TABLE: begin
          port_state <= PORT_TABLE_DATA;
        end
        PORT_TABLE_DATA: begin
          port_state <= PORT_ACK;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // finger table
  logic        table_en;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [63:0] table_word;
  logic        scan_read;
  logic [5:0]  scan_addr;
  logic        loader_read;

  always_comb begin
    table_en = 1'b0;
    table_we = 1'b0;
    if (port_state == PORT_EXECUTE && port_addr[7]) begin
      table_en = !port_we || port_addr[0];
      table_we = port_we && port_addr[0];
    end else if (scan_read || loader_read) begin
      table_en = 1'b1;
    end
  end

  pic_sram_1p_64x64 u_finger_table (
    .clk(clk),
    .en(table_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // register at the read pins
  always_ff @(posedge clk) begin
    table_word <= table_rdata;
  end

  // register writes
  logic register_clk;

  pic_clock_gate u_register_gate (
    .clk(clk),
    .enable(write_strobe),
    .test_enable(test_enable),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      finger_low <= '0;
      for (int u = 0; u < USERS; u++) begin
        user_code[u] <= '0;
        user_sf[u] <= '0;
        user_chan[u] <= '0;
        user_enable[u] <= 1'b0;
        user_w1[u] <= '0;
        user_w2[u] <= '0;
      end
    end else if (write_strobe) begin
      if (port_addr == 8'h01) begin
        run <= port_wdata[0];
      end
      if (port_addr[7] && !port_addr[0]) begin
        finger_low <= port_wdata;
      end
      for (int u = 0; u < USERS; u++) begin
        if (port_addr == 8'h10 + 8'(u) && !run) begin
          user_code[u] <= port_wdata[23:0];
        end
        if (port_addr == 8'h18 + 8'(u)) begin
          user_enable[u] <= port_wdata[0];
          user_w1[u] <= port_wdata[23:16];
          user_w2[u] <= port_wdata[31:24];
          if (!run) begin
            user_sf[u] <= port_wdata[2:1];
            user_chan[u] <= port_wdata[9:3];
          end
        end
      end
    end
  end

  assign clear_missing = write_strobe && port_addr == 8'h07;
  assign clear_late = write_strobe && port_addr == 8'h08;
  assign clear_stale = write_strobe && port_addr == 8'h09;
  assign clear_symdrop = write_strobe && port_addr == 8'h0b;

  // register reads
  always_comb begin
    register_value = '0;
    case (port_addr)
      8'h00: register_value = {16'h5049, 8'h01, 8'(LANES)};
      8'h01: register_value = {31'd0, run};
      8'h02: register_value = {30'd0, hold, restart_done && run && !hold};
      8'h03: register_value = {7'd0, first_window, 7'd0, last_window};
      8'h04: register_value = {16'd0, window_cycles_max};
      8'h05: register_value = {16'd0, late_window_count};
      8'h06: register_value = {16'd0, abandoned_count};
      8'h07: register_value = {16'd0, missing_est};
      8'h08: register_value = {16'd0, late_est};
      8'h09: register_value = {16'd0, stale_est};
      8'h0a: register_value = {16'd0, res_drop_count};
      8'h0b: register_value = {16'd0, sym_drop};
      default: begin
        for (int u = 0; u < USERS; u++) begin
          if (port_addr == 8'h10 + 8'(u)) begin
            register_value = {8'd0, user_code[u]};
          end
          if (port_addr == 8'h18 + 8'(u)) begin
            register_value = {user_w2[u], user_w1[u], 6'd0, user_chan[u], user_sf[u], user_enable[u]};
          end
        end
        if (port_addr[7]) begin
          register_value = port_addr[0] ? table_word[63:32] : table_word[31:0];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if ((port_state == PORT_EXECUTE && !(port_addr[7] && !port_we)) || port_state == PORT_TABLE_DATA) begin
        reg_ack <= 1'b1;
        reg_rdata <= port_we ? 32'd0 : register_value;
      end
    end
  end

  // The front end's window index is stable while its pointer is 32 to 95 chips into the
  // window, so it is captured there without a synchronizer.
  logic [8:0] window_sample;
  logic       sample_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sample <= '0;
      sample_fresh <= 1'b0;
    end else begin
      sample_fresh <= in_window_middle && !hold;
      if (in_window_middle && !hold) begin
        window_sample <= frame_window;
      end
    end
  end

  // restart
  assign restart_trigger = run && ((!run_last) || (hold_last && !hold));
  assign restart_take = (restart_state == RESTART_SAMPLE) && sample_fresh && !hold;
  assign restart_first = window_add(window_sample, 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      restart_state <= RESTART_OFF;
      first_window <= '0;
      code_restart <= 1'b0;
      code_restart_chip <= '0;
      symbol_restart <= 1'b0;
      restart_window <= '0;
      output_cut <= 1'b0;
      restart_rows <= 1'b0;
    end else begin
      run_last <= run;
      code_restart <= 1'b0;
      symbol_restart <= 1'b0;
      output_cut <= 1'b0;
      restart_rows <= 1'b0;
      if (!run || hold) begin
        restart_state <= RESTART_OFF;
      end else if (restart_trigger) begin
        restart_state <= RESTART_SAMPLE;
      end else begin
        case (restart_state)
          RESTART_SAMPLE: begin
            if (restart_take) begin
              restart_state <= RESTART_FORWARD;
              first_window <= restart_first;
              restart_window <= restart_first;
              code_restart <= 1'b1;
              code_restart_chip <= chip_add({restart_first, 7'd0}, -LOOKBACK);
              symbol_restart <= 1'b1;
              output_cut <= 1'b1;
            end
          end
          RESTART_FORWARD: begin
            restart_state <= RESTART_FORWARD_WAIT;
          end
          RESTART_FORWARD_WAIT: begin
            if (!code_busy) begin
              restart_state <= RESTART_ROWS;
              restart_rows <= 1'b1;
            end
          end
          RESTART_ROWS: begin
            restart_state <= RESTART_ROWS_WAIT;
          end
          RESTART_ROWS_WAIT: begin
            if (!code_busy) begin
              restart_state <= RESTART_DONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // tick accounting
  logic tick_use;

  assign tick_use = restart_done && tick && (first_reached || tick_window == first_window);
  assign window_drop = tick_use && (processing || tick_pending);
  assign window_begin = (window_state == WINDOW_IDLE) && tick_pending && port_state == PORT_IDLE && !hold;
  assign abandon = hold && processing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_window <= '0;
      first_reached <= 1'b0;
      tick_pending <= 1'b0;
      pending_window <= '0;
    end else begin
      if (restart_take) begin
        tick_window <= window_add(window_sample, -2);
        first_reached <= 1'b0;
        tick_pending <= 1'b0;
      end else if (restart_decided && tick) begin
        tick_window <= (tick_window == LAST_WINDOW) ? 9'd0 : tick_window + 9'd1;
        if (tick_use) begin
          first_reached <= 1'b1;
        end
      end

      if (!restart_done) begin
        tick_pending <= 1'b0;
      end else if (tick_use && !window_drop) begin
        tick_pending <= 1'b1;
        pending_window <= tick_window;
      end else if (window_begin) begin
        tick_pending <= 1'b0;
      end
    end
  end

  // finger scan and next-fit grouping
  logic        scan_valid [2];
  logic [5:0]  scan_finger [2];
  logic [3:0]  scan_even;
  logic [3:0]  scan_odd;
  logic [31:0] stream_mask [4];
  logic [3:0]  group_count [4];
  logic [4:0]  group_fill [4];
  logic [2:0]  user_group [4][USERS];
  logic [4:0]  used_lanes;
  logic        scan_done;

  assign scan_read = (window_state == WINDOW_SCAN) && !scan_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_addr <= '0;
      scan_done <= 1'b0;
      scan_valid[0] <= 1'b0;
      scan_valid[1] <= 1'b0;
      scan_finger[0] <= '0;
      scan_finger[1] <= '0;
    end else begin
      if (window_begin) begin
        scan_addr <= '0;
        scan_done <= 1'b0;
      end else if (scan_read) begin
        scan_addr <= scan_addr + 6'd1;
        scan_done <= (scan_addr == 6'(FINGERS - 1));
      end
      scan_valid[0] <= scan_read && !abandon;
      scan_valid[1] <= scan_valid[0] && !abandon;
      scan_finger[0] <= scan_addr;
      scan_finger[1] <= scan_finger[0];
    end
  end

  // grouping of one user's fingers on the two streams of an antenna
  logic [2:0] scan_user;
  logic       scan_antenna;
  logic [1:0] scan_index;
  logic       scan_active;
  logic [3:0] even_next;
  logic [3:0] odd_next;
  logic [1:0] pair_stream [2];
  logic [3:0] pair_mask [2];
  logic [2:0] pair_fingers [2];
  logic       pair_open [2];
  logic [4:0] pair_fill [2];
  logic [4:0] widest;

  assign scan_user = scan_finger[1][5:3];
  assign scan_antenna = scan_finger[1][2];
  assign scan_index = scan_finger[1][1:0];
  assign scan_active = table_word[63] && user_enable[scan_user];

  always_comb begin
    even_next = scan_even;
    odd_next = scan_odd;
    even_next[scan_index] = scan_active && !table_word[56];
    odd_next[scan_index] = scan_active && table_word[56];
    widest = used_lanes;
    for (int p = 0; p < 2; p++) begin
      pair_stream[p] = {scan_antenna, p[0]};
      pair_mask[p] = p[0] ? odd_next : even_next;
      pair_fingers[p] = count_ones(pair_mask[p]);
      pair_open[p] = group_count[pair_stream[p]] == 4'd0 || 6'(group_fill[pair_stream[p]]) + 6'(pair_fingers[p]) > 6'(LANES);
      pair_fill[p] = pair_open[p] ? 5'(pair_fingers[p]) : group_fill[pair_stream[p]] + 5'(pair_fingers[p]);
      if (pair_fingers[p] != 3'd0 && pair_fill[p] > widest) begin
        widest = pair_fill[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_even <= '0;
      scan_odd <= '0;
      used_lanes <= '0;
      for (int s = 0; s < 4; s++) begin
        stream_mask[s] <= '0;
        group_count[s] <= '0;
        group_fill[s] <= '0;
        for (int u = 0; u < USERS; u++) begin
          user_group[s][u] <= '0;
        end
      end
    end else if (window_begin) begin
      used_lanes <= '0;
      for (int s = 0; s < 4; s++) begin
        stream_mask[s] <= '0;
        group_count[s] <= '0;
        group_fill[s] <= '0;
      end
    end else if (scan_valid[1]) begin
      scan_even <= even_next;
      scan_odd <= odd_next;
      if (scan_index == 2'd3) begin
        used_lanes <= widest;
        for (int p = 0; p < 2; p++) begin
          // A constant base per user, because some tools read a variable-base write wrongly.
          for (int u = 0; u < USERS; u++) begin
            if (scan_user == 3'(u)) begin
              stream_mask[pair_stream[p]][4*u +: 4] <= pair_mask[p];
            end
          end
          if (pair_fingers[p] != 3'd0) begin
            group_fill[pair_stream[p]] <= pair_fill[p];
            if (pair_open[p]) begin
              group_count[pair_stream[p]] <= group_count[pair_stream[p]] + 4'd1;
              user_group[pair_stream[p]][scan_user] <= 3'(group_count[pair_stream[p]]);
            end else begin
              user_group[pair_stream[p]][scan_user] <= 3'(group_count[pair_stream[p]] - 4'd1);
            end
          end
        end
      end
    end
  end

  // pass plan walk
  typedef struct packed {
    logic       done;
    logic       stage2;
    logic [1:0] stream;
    logic       despread_phase;
    logic [2:0] group;
  } pass_t;

  function automatic logic pass_exists(input logic stage, input logic [3:0] groups);
    return stage || (groups != 4'd0);
  endfunction

  // first pass at or after the start of a stream
  function automatic pass_t stream_start(input logic stage, input logic [1:0] stream, input logic [3:0] groups [4]);
    pass_t pass;
    logic  found;
    pass = '0;
    pass.done = 1'b1;
    found = 1'b0;
    for (int step = 0; step < 8; step++) begin
      logic       s2;
      logic [1:0] s;
      int         position;
      position = int'(stage) * 4 + int'(stream) + step;
      if (position < 8 && !found) begin
        s2 = (position >= 4);
        s = 2'(position % 4);
        if (pass_exists(s2, groups[s])) begin
          found = 1'b1;
          pass.done = 1'b0;
          pass.stage2 = s2;
          pass.stream = s;
        end
      end
    end
    return pass;
  endfunction

  function automatic pass_t pass_next(input pass_t pass, input logic [3:0] groups [4]);
    logic [3:0] count;
    pass_t      next;
    count = groups[pass.stream];
    next = pass;
    if (!pass.despread_phase && count != 4'd0 && 4'(pass.group) + 4'd1 < count) begin
      next.group = pass.group + 3'd1;
    end else if (!pass.despread_phase && count > 4'd1) begin
      next.despread_phase = 1'b1;
      next.group = 3'd0;
    end else if (pass.despread_phase && 4'(pass.group) + 4'd2 < count) begin
      next.group = pass.group + 3'd1;
    end else if (pass.stream == 2'd3) begin
      next = pass.stage2 ? '1 : stream_start(1'b1, 2'd0, groups);
    end else begin
      next = stream_start(pass.stage2, pass.stream + 2'd1, groups);
    end
    return next;
  endfunction

  // loader, one pass ahead of the dispatch
  localparam logic [2:0] LOAD_IDLE = 3'd0;
  localparam logic [2:0] LOAD_WAIT = 3'd1;
  localparam logic [2:0] LOAD_FINGERS = 3'd2;
  localparam logic [2:0] LOAD_DRAIN = 3'd3;
  localparam logic [2:0] LOAD_REST = 3'd4;
  localparam logic [2:0] LOAD_DONE = 3'd5;

  logic [2:0]  load_state;
  pass_t       load_pass;
  logic        load_parity;
  logic [31:0] group_mask;
  logic [31:0] group_left;
  logic [4:0]  load_lane;
  logic [1:0]  load_drain;
  logic        fetch_valid [2];
  logic [4:0]  fetch_lane [2];
  logic [1:0]  fetch_below [2];
  logic [1:0]  fetch_above [2];
  logic [4:0]  pick;
  logic        slot_ready [2];
  logic        slot_draining [2];
  logic        slot_stage2 [2];
  logic        slot_last [2];
  logic [1:0]  slot_stream [2];
  logic [1:0]  slot_mode [2];
  logic        first_setup;
  logic [15:0] window_cycles;
  logic        cycles_running;

  // lowest finger of a group mask
  function automatic logic [4:0] first_set(input logic [31:0] mask);
    logic [4:0] position;
    position = '0;
    for (int b = 31; b >= 0; b--) begin
      if (mask[b]) begin
        position = 5'(b);
      end
    end
    return position;
  endfunction

  assign pick = first_set(group_left);

  // mask of the fingers of one group on one stream
  function automatic logic [31:0] members(input logic [31:0] mask, input logic [2:0] groups [USERS], input logic [2:0] group);
    logic [31:0] result;
    for (int u = 0; u < USERS; u++) begin
      result[4*u +: 4] = (groups[u] == group) ? mask[4*u +: 4] : 4'd0;
    end
    return result;
  endfunction

  logic [31:0] load_members;
  pass_t       load_next;
  logic [3:0]  pick_user_mask;
  logic [1:0] pick_below;
  logic [2:0] pick_count;

  assign pick_user_mask = group_mask[4*pick[4:2] +: 4];
  assign pick_below = 2'(count_ones(pick_user_mask & ((4'd1 << pick[1:0]) - 4'd1)));
  assign pick_count = count_ones(pick_user_mask);
  assign loader_read = (load_state == LOAD_FINGERS) && group_left != 32'd0;
  assign load_members = (group_count[load_pass.stream] == 4'd0) ? 32'd0 : members(stream_mask[load_pass.stream], user_group[load_pass.stream], load_pass.group);
  assign load_next = pass_next(load_pass, group_count);

  // The finger table's address and write data pins are driven from flip-flops without a reset,
  // set one cycle ahead of the access, so that a core reset meeting a write can drop it but
  // never move it to another row. A port access never overlaps a window, so it takes the
  // last branch.
  logic [4:0] pick_next;

  assign pick_next = (load_state == LOAD_WAIT) ? first_set(load_members) : first_set(group_left & ~(32'd1 << pick));

  always_ff @(posedge clk) begin
    table_wdata <= {port_wdata, finger_low};
    if (window_begin) begin
      table_addr <= '0;
    end else if (scan_read) begin
      table_addr <= scan_addr + 6'd1;
    end else if (load_state == LOAD_WAIT || load_state == LOAD_FINGERS) begin
      table_addr <= {pick_next[4:2], load_pass.stream[1], pick_next[1:0]};
    end else begin
      table_addr <= port_addr[6:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_pass <= '0;
      load_parity <= 1'b0;
      group_mask <= '0;
      group_left <= '0;
      load_lane <= '0;
      load_drain <= '0;
      first_setup <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        fetch_valid[s] <= 1'b0;
        fetch_lane[s] <= '0;
        fetch_below[s] <= '0;
        fetch_above[s] <= '0;
        slot_stage2[s] <= 1'b0;
        slot_last[s] <= 1'b0;
        slot_stream[s] <= '0;
        slot_mode[s] <= '0;
      end
    end else if (flush || window_begin) begin
      load_state <= LOAD_IDLE;
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= loader_read;
      fetch_lane[0] <= load_lane;
      fetch_below[0] <= pick_below;
      fetch_above[0] <= 2'(pick_count - 3'(pick_below) - 3'd1);
      fetch_valid[1] <= fetch_valid[0];
      fetch_lane[1] <= fetch_lane[0];
      fetch_below[1] <= fetch_below[0];
      fetch_above[1] <= fetch_above[0];
      first_setup <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (window_state == WINDOW_HISTORY && !code_busy) begin
            load_state <= LOAD_WAIT;
            load_pass <= stream_start(1'b0, 2'd0, group_count);
            load_parity <= 1'b0;
            first_setup <= 1'b1;
          end
        end
        LOAD_WAIT: begin
          if (load_pass.done) begin
            load_state <= LOAD_DONE;
          end else if (!slot_ready[load_parity]) begin
            load_state <= LOAD_FINGERS;
            group_mask <= load_members;
            group_left <= load_members;
            load_lane <= '0;
          end
        end
        LOAD_FINGERS: begin
          if (group_left != 32'd0) begin
            group_left[pick] <= 1'b0;
            load_lane <= load_lane + 5'd1;
          end else begin
            load_state <= LOAD_DRAIN;
            load_drain <= 2'd2;
          end
        end
        LOAD_DRAIN: begin
          load_drain <= load_drain - 2'd1;
          if (load_drain == 2'd1) begin
            load_state <= LOAD_REST;
          end
        end
        LOAD_REST: begin
          slot_stage2[load_parity] <= load_pass.stage2;
          slot_stream[load_parity] <= load_pass.stream;
          slot_last[load_parity] <= load_next.done;
          if (load_pass.despread_phase) begin
            slot_mode[load_parity] <= MODE_DESPREAD;
          end else if (load_pass.group == 3'd0) begin
            slot_mode[load_parity] <= MODE_SAMPLES;
          end else begin
            slot_mode[load_parity] <= MODE_RESIDUAL;
          end
          load_pass <= load_next;
          load_parity <= !load_parity;
          load_state <= LOAD_WAIT;
        end
        default: begin
        end
      endcase
    end
  end

  // pass parity of every pass in the window gives its direction
  logic load_direction_up;
  logic pass_despread;
  logic [3:0] load_group_count;

  assign load_group_count = group_count[load_pass.stream];
  assign load_direction_up = !load_parity;
  assign pass_despread = load_pass.despread_phase || (load_group_count != 4'd0 && 4'(load_pass.group) + 4'd1 == load_group_count);

  // load bus
  logic [2:0] fetch_user_early;
  logic [2:0] fetch_user;
  logic [5:0] word_delay;
  logic [1:0] word_sf;
  logic [2:0] shift;
  logic [7:0] delay_round;
  logic [3:0] symbols_before;
  logic [3:0] symbols_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_user_early <= '0;
      fetch_user <= '0;
    end else begin
      fetch_user_early <= pick[4:2];
      fetch_user <= fetch_user_early;
    end
  end

  // symbols a finger touches before and after its first chip in the window
  assign word_delay = table_word[62:57];
  assign word_sf = user_sf[fetch_user];
  assign shift = 3'd4 + 3'(word_sf);
  assign delay_round = 8'(word_delay) + ((8'd1 << shift) - 8'd1);
  assign symbols_before = 4'(delay_round >> shift);
  assign symbols_after = 4'((7'd127 - 7'(word_delay)) >> shift);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_load[l] = (fetch_valid[1] && fetch_lane[1] == 5'(l)) || (load_state == LOAD_REST && 5'(l) >= load_lane);
    end
  end

  assign load_slot = load_parity;
  assign load_active = fetch_valid[1];
  assign load_stage2 = load_pass.stage2;
  assign load_despread = pass_despread;
  assign load_repeat = load_pass.despread_phase;
  assign load_up = load_direction_up;
  assign load_delay = word_delay;
  assign load_sf = word_sf;
  assign load_user = fetch_user;
  assign load_amp = table_word[23:0];
  assign load_channel = table_word[47:24];
  assign load_below = fetch_below[1];
  assign load_above = fetch_above[1];
  assign load_first_symbol = load_direction_up ? -5'(symbols_before) : 5'(symbols_after);
  assign load_symbols = symbols_after + symbols_before + 4'd1;

  // dispatch
  localparam logic [1:0] DISPATCH_IDLE = 2'd0;
  localparam logic [1:0] DISPATCH_WAIT = 2'd1;
  localparam logic [1:0] DISPATCH_RUN = 2'd2;
  localparam logic [1:0] DISPATCH_DONE = 2'd3;

  logic [1:0]  dispatch_state;
  logic        dispatch_parity;
  logic [7:0]  drain_count [2];
  logic        stall_any;
  logic        stall_second;
  logic        stall_now;
  logic [3:0]  since_dispatch;
  logic [3:0]  gap_needed;
  logic [1:0]  previous_mode;
  logic        previous_antenna;
  logic [2:0]  turn_count;
  logic        pass_ready;
  logic        next_ready;
  logic [15:0] window_chip_base;

  assign stall_any = |lane_stall;
  assign stall_now = candidate_valid && since_dispatch >= gap_needed && (stall_any || stall_second);
  assign dispatch = candidate_valid && since_dispatch >= gap_needed && !stall_any && !stall_second && !abandon;
  assign pass_ready = slot_ready[dispatch_parity] && (!slot_stage2[dispatch_parity] || stage2);
  assign next_ready = slot_ready[!dispatch_parity] && (!slot_stage2[!dispatch_parity] || stage2);

  // bank hazard between the last pass and the next one on the same antenna
  function automatic logic [3:0] gap_for(input logic [1:0] earlier, input logic [1:0] later);
    logic [3:0] access;
    logic [3:0] gap;
    access = (earlier == MODE_DESPREAD) ? 4'(DESPREAD_READ_CYCLE) : 4'(WRITE_CYCLE);
    gap = '0;
    if (later == MODE_RESIDUAL) begin
      gap = access - 4'(READ_CYCLE) + 4'd1;
    end else if (later == MODE_DESPREAD && access >= 4'(DESPREAD_READ_CYCLE)) begin
      gap = access - 4'(DESPREAD_READ_CYCLE) + 4'd1;
    end
    return gap;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_state <= DISPATCH_IDLE;
      dispatch_parity <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
      candidate_chip <= '0;
      stall_second <= 1'b0;
      since_dispatch <= 4'hf;
      gap_needed <= '0;
      previous_mode <= MODE_SAMPLES;
      previous_antenna <= 1'b0;
      turn_count <= '0;
      stage2 <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        drain_count[s] <= '0;
        slot_draining[s] <= 1'b0;
      end
    end else if (flush || window_begin) begin
      dispatch_state <= DISPATCH_IDLE;
      dispatch_parity <= 1'b0;
      candidate_valid <= 1'b0;
      stall_second <= 1'b0;
      // A flush keeps the stage, because the symbol unit can still hold terms and segments
      // of it. The next window start clears it.
      if (window_begin) begin
        stage2 <= 1'b0;
      end
      turn_count <= '0;
      slot_draining[0] <= 1'b0;
      slot_draining[1] <= 1'b0;
    end else begin
      stall_second <= stall_now && !stall_second;
      if (since_dispatch != 4'hf) begin
        since_dispatch <= since_dispatch + 4'd1;
      end

      // stage turn waits until stage 1 has left the lanes and the symbol unit
      if (slot_ready[dispatch_parity] && slot_stage2[dispatch_parity] && !stage2 && !slot_ready[!dispatch_parity] && !slot_draining[!dispatch_parity]) begin
        if (turn_count != 3'd4) begin
          turn_count <= turn_count + 3'd1;
        end else if (symbol_idle) begin
          stage2 <= 1'b1;
        end
      end else begin
        turn_count <= '0;
      end

      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (load_state != LOAD_IDLE) begin
            dispatch_state <= DISPATCH_WAIT;
          end
        end
        DISPATCH_WAIT: begin
          if (load_state == LOAD_DONE && !slot_ready[dispatch_parity]) begin
            dispatch_state <= DISPATCH_DONE;
          end else if (pass_ready) begin
            dispatch_state <= DISPATCH_RUN;
            candidate_valid <= 1'b1;
            candidate_first <= 1'b1;
            candidate_last <= 1'b0;
            candidate_chip <= dispatch_parity ? 7'd127 : 7'd0;
            if (slot_stream[dispatch_parity][1] == previous_antenna) begin
              gap_needed <= gap_for(previous_mode, slot_mode[dispatch_parity]);
            end else begin
              gap_needed <= '0;
            end
          end
        end
        DISPATCH_RUN: begin
          if (dispatch) begin
            since_dispatch <= 4'd1;
            gap_needed <= '0;
            candidate_first <= 1'b0;
            if (candidate_last) begin
              slot_draining[dispatch_parity] <= 1'b1;
              drain_count[dispatch_parity] <= 8'(PIPE_DEPTH);
              previous_mode <= slot_mode[dispatch_parity];
              previous_antenna <= slot_stream[dispatch_parity][1];
              dispatch_parity <= !dispatch_parity;

              // A loaded next pass of the same stage follows at once, on the same chip.
              if (!slot_last[dispatch_parity] && next_ready) begin
                candidate_first <= 1'b1;
                candidate_last <= 1'b0;
                if (slot_stream[!dispatch_parity][1] == slot_stream[dispatch_parity][1]) begin
                  gap_needed <= gap_for(slot_mode[dispatch_parity], slot_mode[!dispatch_parity]);
                end
              end else begin
                candidate_valid <= 1'b0;
                dispatch_state <= slot_last[dispatch_parity] ? DISPATCH_DONE : DISPATCH_WAIT;
              end
            end else begin
              candidate_chip <= dispatch_parity ? candidate_chip - 7'd1 : candidate_chip + 7'd1;
              candidate_last <= dispatch_parity ? (candidate_chip == 7'd1) : (candidate_chip == 7'd126);
            end
          end
        end
        default: begin
        end
      endcase

      // drain, then release once no lane holds a segment of the pass
      for (int s = 0; s < 2; s++) begin
        if (slot_draining[s] && drain_count[s] != 8'd0) begin
          drain_count[s] <= drain_count[s] - 8'd1;
        end
      end
      if (lane_release) begin
        slot_draining[release_slot] <= 1'b0;
      end
    end
  end

  assign candidate_slot = dispatch_parity;

  logic release_ready [2];

  assign release_ready[0] = slot_draining[0] && drain_count[0] == 8'd0 && lane_segment_busy0 == '0;
  assign release_ready[1] = slot_draining[1] && drain_count[1] == 8'd0 && lane_segment_busy1 == '0;
  assign lane_release = release_ready[0] || release_ready[1];
  assign release_slot = !release_ready[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready[0] <= 1'b0;
      slot_ready[1] <= 1'b0;
    end else if (flush || window_begin) begin
      slot_ready[0] <= 1'b0;
      slot_ready[1] <= 1'b0;
    end else begin
      if (lane_release) begin
        slot_ready[release_slot] <= 1'b0;
      end
      if (load_state == LOAD_REST) begin
        slot_ready[load_parity] <= 1'b1;
      end
    end
  end

  // chip pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < PIPE_DEPTH; n++) begin
        pipe_valid[n] <= 1'b0;
        pipe_slot[n] <= 1'b0;
        pipe_first[n] <= 1'b0;
        pipe_last[n] <= 1'b0;
        pipe_chip[n] <= '0;
      end
      dispatch_stream <= '0;
      dispatch_mode <= '0;
      hist_req <= 1'b0;
      hist_up <= 1'b0;
      hist_chip <= '0;
    end else begin
      pipe_valid[0] <= dispatch && !flush;
      pipe_slot[0] <= candidate_slot;
      pipe_first[0] <= candidate_first;
      pipe_last[0] <= candidate_last;
      pipe_chip[0] <= candidate_chip;
      dispatch_stream <= slot_stream[dispatch_parity];
      dispatch_mode <= slot_mode[dispatch_parity];
      for (int n = 1; n < PIPE_DEPTH; n++) begin
        pipe_valid[n] <= pipe_valid[n-1] && !flush;
        pipe_slot[n] <= pipe_slot[n-1];
        pipe_first[n] <= pipe_first[n-1];
        pipe_last[n] <= pipe_last[n-1];
        pipe_chip[n] <= pipe_chip[n-1];
      end
      hist_req <= dispatch && !candidate_first && !flush;
      hist_up <= !dispatch_parity;
      hist_chip <= dispatch_parity ? chip_add(window_chip_base + 16'(candidate_chip), -LOOKBACK) : window_chip_base + 16'(candidate_chip);
    end
  end

  // window sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_IDLE;
      window_index <= '0;
      window_chip_base <= '0;
      last_window <= '0;
      gen_owed <= '0;
      window_start <= 1'b0;
      window_end <= 1'b0;
      hist_load <= 1'b0;
      hist_base <= '0;
      window_rows <= 1'b0;
      end_count <= '0;
      output_start <= 1'b0;
      output_window <= '0;
      lane_clear <= 1'b0;
      flush <= 1'b0;
    end else begin
      window_start <= 1'b0;
      window_end <= 1'b0;
      hist_load <= 1'b0;
      window_rows <= 1'b0;
      output_start <= 1'b0;
      lane_clear <= 1'b0;
      flush <= 1'b0;
      if (restart_take) begin
        gen_owed <= '0;
      end else if (window_drop) begin
        gen_owed <= gen_owed + 3'd1;
      end
      if (abandon || restart_take) begin
        window_state <= WINDOW_IDLE;
        flush <= abandon;
        lane_clear <= abandon;
      end else begin
        case (window_state)
          WINDOW_IDLE: begin
            if (window_begin) begin
              window_state <= WINDOW_SCAN;
              window_index <= pending_window;
              window_chip_base <= {pending_window, 7'd0};
              last_window <= pending_window;
              window_start <= 1'b1;
              hist_load <= 1'b1;
              hist_base <= {pending_window, 7'd0};
              lane_clear <= 1'b1;
            end
          end
          WINDOW_SCAN: begin
            if (scan_done && !scan_valid[0] && !scan_valid[1]) begin
              window_state <= WINDOW_HISTORY;
            end
          end
          WINDOW_HISTORY: begin
            if (!code_busy) begin
              window_state <= WINDOW_PASSES;
            end
          end
          WINDOW_PASSES: begin
            if (dispatch_state == DISPATCH_DONE && !slot_ready[0] && !slot_ready[1] && !slot_draining[0] && !slot_draining[1] && turn_count == 3'd0) begin
              window_state <= WINDOW_END;
            end
          end
          WINDOW_END: begin
            if (end_count != 3'd4) begin
              end_count <= end_count + 3'd1;
            end else if (symbol_idle) begin
              end_count <= '0;
              window_state <= WINDOW_GEN;
              window_end <= 1'b1;
              output_start <= 1'b1;
              output_window <= window_index[1:0];
              gen_owed <= gen_owed + 3'd1 + 3'(window_drop);
            end
          end
          WINDOW_GEN: begin
            if (code_busy) begin
            end else if (gen_owed == 3'd0) begin
              window_state <= WINDOW_IDLE;
            end else begin
              window_rows <= 1'b1;
              gen_owed <= gen_owed - 3'd1 + 3'(window_drop);
              window_state <= WINDOW_GEN_WAIT;
            end
          end
          default: begin
            window_state <= WINDOW_GEN;
          end
        endcase
      end
    end
  end

  assign run_level = run;
  assign code_gen_start = restart_rows || window_rows;
  assign code_gen_count = restart_rows ? 8'(WINDOW_CHIPS + LOOKBACK) : 8'(WINDOW_CHIPS);
  assign window_low = window_index[1:0];
  // The chips of an abandoned pass still reach the banks in the flush cycle.
  assign passes_active = (window_state == WINDOW_PASSES) || (window_state == WINDOW_HISTORY) || flush;

  // lane clocks run for the window's lanes in use, and for a clear
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = lane_clear || (window_state == WINDOW_PASSES && 5'(l) < used_lanes);
    end
  end

  // window length, from the first pass's setup to the last pass's drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
      cycles_running <= 1'b0;
      window_cycles_max <= '0;
    end else begin
      if (first_setup) begin
        window_cycles <= 16'd1;
        cycles_running <= 1'b1;
      end else if (cycles_running && window_state == WINDOW_END) begin
        cycles_running <= 1'b0;
        if (window_cycles > window_cycles_max) begin
          window_cycles_max <= window_cycles;
        end
      end else if (cycles_running && window_cycles != 16'hffff) begin
        window_cycles <= window_cycles + 16'd1;
      end
      if (write_strobe && port_addr == 8'h04) begin
        window_cycles_max <= '0;
      end
      if (flush) begin
        cycles_running <= 1'b0;
      end
    end
  end

  // status counters
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_window_count <= '0;
      abandoned_count <= '0;
      res_drop_count <= '0;
    end else begin
      if (write_strobe && port_addr == 8'h05) begin
        late_window_count <= '0;
      end else begin
        late_window_count <= saturate_add(late_window_count, 2'(window_drop));
      end
      if (write_strobe && port_addr == 8'h06) begin
        abandoned_count <= '0;
      end else begin
        abandoned_count <= saturate_add(abandoned_count, 2'(abandon));
      end
      if (write_strobe && port_addr == 8'h0a) begin
        res_drop_count <= '0;
      end else begin
        res_drop_count <= saturate_add(res_drop_count, 2'(window_drop) + 2'(output_drop));
      end
    end
  end

  // The intake also closes in the cycle of each pulse to the symbol unit, which sees
  // its own window move only from the next cycle on.
  assign intake_enable = run && restart_decided && !processing && !hold && !window_start && !window_end && !symbol_restart;

  /* verilator lint_off SYNCASYNCNET */

  // the history never shifts while the generators load it
  assert property (@(posedge clk) disable iff (!rst_n) !hist_req || window_state == WINDOW_PASSES);

  /* verilator lint_on SYNCASYNCNET */

endmodule
