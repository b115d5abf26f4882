// The code generator writes one row of eight users' code chips into the code RAM for each
// chip and feeds the code history from it. The eight long scrambling generators share one y
// sequence and step one chip a cycle while they write rows, or four chips a cycle while they
// fast-forward after a restart. The history chain shifts one row up or down for each
// request, always HIST_LAT cycles after it, and is loaded from the RAM once per window.
module pic_code_gen
  import pic_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic [23:0]   user_code [USERS],
  input  logic [1:0]    user_sf [USERS],
  input  logic [6:0]    user_chan [USERS],
  input  logic          restart,
  input  logic [15:0]   restart_chip,
  input  logic          gen_start,
  input  logic [7:0]    gen_count,
  input  logic          hist_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   hist_base,
  input  logic          hist_req,
  input  logic          hist_up,
  input  logic [15:0]   hist_chip,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          busy,
  output logic [1023:0] history
);

  localparam int ROW_BITS = 2 * USERS;
  localparam int DEPTH = 64;
  localparam logic [15:0] LAST_CHIP = 16'(FRAME_CHIPS - 1);

  // generator state, bit i of each register holds the sequence at chip + i
  logic [24:0] x_state [USERS];
  logic [24:0] y_state;
  logic [15:0] chip;
  logic [15:0] forward_left;
  logic [7:0]  gen_left;
  logic [6:0]  chan_mask [USERS];

  logic        forwarding;
  logic        forward_by_four;
  logic        row_take;
  logic        chip_wrap;
  logic [15:0] row_next;

  // code RAM port
  logic        row_valid;
  logic [15:0] row_data;
  logic [7:0]  row_addr;
  logic        load_read;
  logic [7:0]  load_addr;
  logic [6:0]  load_left;
  logic        ram_read;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [15:0] ram_rdata;
  logic [15:0] ram_row;

  // shift pipeline
  logic        shift_read;
  logic        shift_up_read;
  logic        shift_now;
  logic        shift_up;

  // channelization masks, bit-reversed index over log2(SF) bits
  for (genvar u = 0; u < USERS; u++) begin : g_mask
    logic [6:0] reversed;

    always_comb begin
      reversed = '0;
      for (int code = 0; code < 4; code++) begin
        if (user_sf[u] == 2'(code)) begin
          for (int i = 0; i < 4 + code; i++) begin
            reversed[i] = user_chan[u][3 + code - i];
          end
        end
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        chan_mask[u] <= '0;
      end else begin
        chan_mask[u] <= reversed;
      end
    end
  end

  // row of the current chip
  logic y_long;
  logic y_short_even;
  logic y_short_odd;

  assign y_long = y_state[0];
  assign y_short_even = y_state[4] ^ y_state[6] ^ y_state[17];
  assign y_short_odd = y_state[3] ^ y_state[5] ^ y_state[16];

  // The second sequence is taken at the even chip of each pair. At an odd chip its taps
  // sit one position lower in the same window, so no state is kept between the two chips.
  for (genvar u = 0; u < USERS; u++) begin : g_row
    logic long_bit;
    logic short_bit;
    logic chan_bit;

    assign long_bit = x_state[u][0] ^ y_long;
    assign short_bit = chip[0] ? (x_state[u][3] ^ x_state[u][6] ^ x_state[u][17] ^ y_short_odd) : (x_state[u][4] ^ x_state[u][7] ^ x_state[u][18] ^ y_short_even);
    assign chan_bit = ^(chan_mask[u] & chip[6:0]);
    assign row_next[2*u] = long_bit ^ chan_bit;
    assign row_next[2*u+1] = long_bit ^ chip[0] ^ short_bit ^ chan_bit;
  end

  // generator stepping
  assign forwarding = (forward_left != 16'd0);
  assign forward_by_four = (forward_left[15:2] != 14'd0);
  assign row_take = !forwarding && (gen_left != 8'd0) && (!row_valid || ram_write);
  assign chip_wrap = row_take && (chip == LAST_CHIP);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forward_left <= '0;
      gen_left <= '0;
      chip <= '0;
    end else if (restart) begin
      forward_left <= restart_chip;
      gen_left <= gen_start ? gen_count : 8'd0;
      chip <= '0;
    end else begin
      if (forwarding) begin
        forward_left <= forward_left - (forward_by_four ? 16'd4 : 16'd1);
        chip <= chip + (forward_by_four ? 16'd4 : 16'd1);
      end else if (row_take) begin
        chip <= chip_wrap ? 16'd0 : chip + 16'd1;
      end

      if (gen_start) begin
        gen_left <= gen_count;
      end else if (row_take) begin
        gen_left <= gen_left - 8'd1;
      end
    end
  end

  // The generators restart from their initial state at frame chip 0.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      y_state <= '0;
    end else if (restart || chip_wrap) begin
      y_state <= '1;
    end else if (forwarding && forward_by_four) begin
      y_state[20:0] <= y_state[24:4];
      y_state[21] <= y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0];
      y_state[22] <= y_state[4] ^ y_state[3] ^ y_state[2] ^ y_state[1];
      y_state[23] <= y_state[5] ^ y_state[4] ^ y_state[3] ^ y_state[2];
      y_state[24] <= y_state[6] ^ y_state[5] ^ y_state[4] ^ y_state[3];
    end else if (forwarding || row_take) begin
      y_state[23:0] <= y_state[24:1];
      y_state[24] <= y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0];
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_x
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        x_state[u] <= '0;
      end else if (restart || chip_wrap) begin
        x_state[u] <= {1'b1, user_code[u]};
      end else if (forwarding && forward_by_four) begin
        x_state[u][20:0] <= x_state[u][24:4];
        x_state[u][21] <= x_state[u][3] ^ x_state[u][0];
        x_state[u][22] <= x_state[u][4] ^ x_state[u][1];
        x_state[u][23] <= x_state[u][5] ^ x_state[u][2];
        x_state[u][24] <= x_state[u][6] ^ x_state[u][3];
      end else if (forwarding || row_take) begin
        x_state[u][23:0] <= x_state[u][24:1];
        x_state[u][24] <= x_state[u][3] ^ x_state[u][0];
      end
    end
  end

  // row waiting for the RAM port
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
      row_data <= '0;
      row_addr <= '0;
    end else if (restart) begin
      row_valid <= 1'b0;
    end else if (row_take) begin
      row_valid <= 1'b1;
      row_data <= row_next;
      row_addr <= chip[7:0];
    end else if (ram_write) begin
      row_valid <= 1'b0;
    end
  end

  // history load reads, oldest row first
  assign load_read = (load_left != 7'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_left <= '0;
      load_addr <= '0;
    end else if (hist_load) begin
      load_left <= 7'(DEPTH);
      load_addr <= hist_base[7:0] - 8'(DEPTH - 1);
    end else if (load_read && !hist_req) begin
      load_left <= load_left - 7'd1;
      load_addr <= load_addr + 8'd1;
    end
  end

  // Shift reads take the port first because their latency is fixed, then load reads, and
  // a generated row waits for a free cycle.
  assign ram_read = hist_req || load_read;
  assign ram_write = row_valid && !ram_read;
  assign ram_addr = hist_req ? hist_chip[7:0] : (load_read ? load_addr : row_addr);

  pic_sram_1p_256x16 u_code_ram (
    .clk(clk),
    .en(ram_read || ram_write),
    .we(ram_write),
    .addr(ram_addr),
    .wdata(row_data),
    .rdata(ram_rdata)
  );

  // register at the read pins
  always_ff @(posedge clk) begin
    ram_row <= ram_rdata;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_read <= 1'b0;
      shift_up_read <= 1'b0;
      shift_now <= 1'b0;
      shift_up <= 1'b0;
    end else begin
      shift_read <= ram_read;
      shift_up_read <= hist_req ? hist_up : 1'b1;
      shift_now <= shift_read;
      shift_up <= shift_up_read;
    end
  end

  // history chain
  logic [ROW_BITS-1:0] chain [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : g_chain
    logic [ROW_BITS-1:0] from_below;
    logic [ROW_BITS-1:0] from_above;

    if (j == 0) begin : g_first
      assign from_below = ram_row;
    end else begin : g_inner_below
      assign from_below = chain[j-1];
    end

    if (j == DEPTH - 1) begin : g_last
      assign from_above = ram_row;
    end else begin : g_inner_above
      assign from_above = chain[j+1];
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        chain[j] <= '0;
      end else if (shift_now) begin
        chain[j] <= shift_up ? from_below : from_above;
      end
    end

    assign history[ROW_BITS*j +: ROW_BITS] = chain[j];
  end

  assign busy = forwarding || (gen_left != 8'd0) || row_valid || load_read || shift_read || shift_now;

  /* verilator lint_off SYNCASYNCNET */

  // history requests never meet a load, which shifts the same chain
  assert property (@(posedge clk) disable iff (!core_rst_n) !(hist_req && (hist_load || load_read)));

  // a new row count never cuts one in progress
  assert property (@(posedge clk) disable iff (!core_rst_n) !(gen_start && (gen_left != 8'd0) && !restart));

  /* verilator lint_on SYNCASYNCNET */

endmodule
