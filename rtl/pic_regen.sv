// Regeneration sum, residual update and residual output.
// A parallel-prefix sum over the lanes' contributions gives the total regenerated signal
// of each chip and, by difference of two prefix values, every user's own part. The total
// is subtracted from the antenna sample or from the stored residual and written to the
// residual bank of the chip's antenna and parity. The despread input goes to the lanes
// from its own register beside the write data. Between windows the stage-2 residual is
// read out of the banks, scaled to the output format and sent.
module pic_regen
  import pic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // chip dispatch
  input  logic        dispatch_valid,
  input  logic [6:0]  dispatch_chip,
  input  logic [1:0]  dispatch_stream,
  input  logic [1:0]  dispatch_mode,
  input  logic [1:0]  window_low,

  // antenna buffers
  output logic        sample_en,
  output logic [1:0]  sample_stream,
  output logic [8:0]  sample_addr,
  input  logic [15:0] sample_data,

  // lanes
  input  logic [13:0] contrib_i [LANES],
  input  logic [13:0] contrib_q [LANES],
  input  logic [1:0]  own_below [LANES],
  input  logic [1:0]  own_above [LANES],
  output logic [31:0] residual,
  output logic [16:0] own_i [LANES],
  output logic [16:0] own_q [LANES],

  // residual output
  input  logic        passes_active,
  input  logic        output_start,
  input  logic [1:0]  output_window,
  input  logic        output_cut,
  output logic        output_drop,
  output logic        res_valid,
  output logic [39:0] res_data,
  input  logic        res_ready
);

  localparam int RESIDUAL_DELAY = SUBTRACT_CYCLE - READ_CYCLE - 2;

  // chip descriptor pipeline
  logic       pipe_valid [WRITE_CYCLE+1];
  logic [6:0] pipe_chip [WRITE_CYCLE+1];
  logic [1:0] pipe_stream [WRITE_CYCLE+1];
  logic [1:0] pipe_mode [WRITE_CYCLE+1];

  assign pipe_valid[0] = dispatch_valid;
  assign pipe_chip[0] = dispatch_chip;
  assign pipe_stream[0] = dispatch_stream;
  assign pipe_mode[0] = dispatch_mode;

  for (genvar n = 1; n <= WRITE_CYCLE; n++) begin : g_pipe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pipe_valid[n] <= 1'b0;
        pipe_chip[n] <= '0;
        pipe_stream[n] <= '0;
        pipe_mode[n] <= '0;
      end else begin
        pipe_valid[n] <= pipe_valid[n-1] && !flush;
        pipe_chip[n] <= pipe_chip[n-1];
        pipe_stream[n] <= pipe_stream[n-1];
        pipe_mode[n] <= pipe_mode[n-1];
      end
    end
  end

  // bank accesses of the chip pipeline
  logic       regen_read;
  logic [1:0] regen_read_bank;
  logic [8:0] regen_read_addr;
  logic       despread_read;
  logic [1:0] despread_read_bank;
  logic [8:0] despread_read_addr;
  logic       write;
  logic [1:0] write_bank;
  logic [8:0] write_addr;

  assign regen_read = pipe_valid[READ_CYCLE] && pipe_mode[READ_CYCLE] == MODE_RESIDUAL;
  assign regen_read_bank = {pipe_stream[READ_CYCLE][1], pipe_chip[READ_CYCLE][0]};
  assign regen_read_addr = {pipe_stream[READ_CYCLE][0], window_low, pipe_chip[READ_CYCLE][6:1]};
  assign despread_read = pipe_valid[DESPREAD_READ_CYCLE] && pipe_mode[DESPREAD_READ_CYCLE] == MODE_DESPREAD;
  assign despread_read_bank = {pipe_stream[DESPREAD_READ_CYCLE][1], pipe_chip[DESPREAD_READ_CYCLE][0]};
  assign despread_read_addr = {pipe_stream[DESPREAD_READ_CYCLE][0], window_low, pipe_chip[DESPREAD_READ_CYCLE][6:1]};
  assign write = pipe_valid[WRITE_CYCLE] && pipe_mode[WRITE_CYCLE] != MODE_DESPREAD;
  assign write_bank = {pipe_stream[WRITE_CYCLE][1], pipe_chip[WRITE_CYCLE][0]};
  assign write_addr = {pipe_stream[WRITE_CYCLE][0], window_low, pipe_chip[WRITE_CYCLE][6:1]};

  // antenna sample read
  assign sample_en = pipe_valid[SAMPLE_CYCLE] && pipe_mode[SAMPLE_CYCLE] == MODE_SAMPLES;
  assign sample_stream = pipe_stream[SAMPLE_CYCLE];
  assign sample_addr = {window_low, pipe_chip[SAMPLE_CYCLE]};

  // residual output reads
  logic       output_read;
  logic [8:0] output_addr;
  logic       output_parity;

  // residual banks, antenna and chip parity
  logic [31:0] bank_rdata [4];
  logic [31:0] bank_data [4];
  logic [31:0] write_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_regen_read;
    logic       bank_despread_read;
    logic       bank_write;
    logic       bank_output_read;
    logic       bank_en;
    logic [8:0] bank_addr;

    assign bank_regen_read = regen_read && regen_read_bank == 2'(b);
    assign bank_despread_read = despread_read && despread_read_bank == 2'(b);
    assign bank_write = write && write_bank == 2'(b);
    assign bank_output_read = output_read && output_parity == b[0];
    assign bank_en = bank_regen_read || bank_despread_read || bank_write || bank_output_read;

    always_comb begin
      if (bank_write) begin
        bank_addr = write_addr;
      end else if (bank_regen_read) begin
        bank_addr = regen_read_addr;
      end else if (bank_despread_read) begin
        bank_addr = despread_read_addr;
      end else begin
        bank_addr = output_addr;
      end
    end

    pic_sram_1p_512x32 u_bank (
      .clk(clk),
      .en(bank_en),
      .we(bank_write),
      .addr(bank_addr),
      .wdata(write_data),
      .rdata(bank_rdata[b])
    );

    // register at the read pins
    always_ff @(posedge clk) begin
      bank_data[b] <= bank_rdata[b];
    end
  end

  // stored residual delayed to the subtraction
  logic [31:0] stored [RESIDUAL_DELAY];
  logic [1:0]  stored_bank;

  assign stored_bank = {pipe_stream[READ_CYCLE+2][1], pipe_chip[READ_CYCLE+2][0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RESIDUAL_DELAY; i++) begin
        stored[i] <= '0;
      end
    end else begin
      stored[0] <= bank_data[stored_bank];
      for (int i = 1; i < RESIDUAL_DELAY; i++) begin
        stored[i] <= stored[i-1];
      end
    end
  end

  // parallel-prefix sum, two levels a stage
  /* verilator lint_off UNOPTFLAT */
  logic signed [17:0] level_i [PREFIX_LEVELS+1][LANES];
  logic signed [17:0] level_q [PREFIX_LEVELS+1][LANES];
  /* verilator lint_on UNOPTFLAT */
  logic signed [17:0] stage_i [PREFIX_STAGES+1][LANES];
  logic signed [17:0] stage_q [PREFIX_STAGES+1][LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_prefix_input
    assign stage_i[0][l] = 18'(signed'(contrib_i[l]));
    assign stage_q[0][l] = 18'(signed'(contrib_q[l]));
  end

  for (genvar v = 0; v < PREFIX_LEVELS; v++) begin : g_level
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int SOURCE = ((l >> (v + 1)) << (v + 1)) + (1 << v) - 1;
      logic signed [17:0] in_i;
      logic signed [17:0] in_q;

      if (v % 2 == 0) begin : g_registered
        assign in_i = stage_i[v/2][l];
        assign in_q = stage_q[v/2][l];
      end else begin : g_combined
        assign in_i = level_i[v][l];
        assign in_q = level_q[v][l];
      end

      if (((l >> v) & 1) == 1) begin : g_add
        logic signed [17:0] from_i;
        logic signed [17:0] from_q;

        if (v % 2 == 0) begin : g_registered_source
          assign from_i = stage_i[v/2][SOURCE];
          assign from_q = stage_q[v/2][SOURCE];
        end else begin : g_combined_source
          assign from_i = level_i[v][SOURCE];
          assign from_q = level_q[v][SOURCE];
        end

        assign level_i[v+1][l] = in_i + from_i;
        assign level_q[v+1][l] = in_q + from_q;
      end else begin : g_pass
        assign level_i[v+1][l] = in_i;
        assign level_q[v+1][l] = in_q;
      end

      if (v % 2 == 1 || v == PREFIX_LEVELS - 1) begin : g_stage
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            stage_i[v/2+1][l] <= '0;
            stage_q[v/2+1][l] <= '0;
          end else begin
            stage_i[v/2+1][l] <= level_i[v+1][l];
            stage_q[v/2+1][l] <= level_q[v+1][l];
          end
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_level_unused
    assign level_i[0][l] = stage_i[0][l];
    assign level_q[0][l] = stage_q[0][l];
  end

  // each user's own sum from two prefix values
  logic signed [17:0] prefix_i [LANES];
  logic signed [17:0] prefix_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_own
    logic signed [17:0] high_i;
    logic signed [17:0] high_q;
    logic signed [17:0] low_i;
    logic signed [17:0] low_q;

    assign prefix_i[l] = stage_i[PREFIX_STAGES][l];
    assign prefix_q[l] = stage_q[PREFIX_STAGES][l];

    always_comb begin
      high_i = prefix_i[l];
      high_q = prefix_q[l];
      for (int a = 1; a < 4; a++) begin
        if (int'(own_above[l]) == a && l + a < LANES) begin
          high_i = prefix_i[l+a];
          high_q = prefix_q[l+a];
        end
      end
      low_i = '0;
      low_q = '0;
      for (int b = 0; b < 4; b++) begin
        if (int'(own_below[l]) == b && l - b - 1 >= 0) begin
          low_i = prefix_i[l-b-1];
          low_q = prefix_q[l-b-1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        own_i[l] <= '0;
        own_q[l] <= '0;
      end else begin
        own_i[l] <= 17'(high_i - low_i);
        own_q[l] <= 17'(high_q - low_q);
      end
    end
  end

  // residual update
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic [1:0]         despread_bank;

  assign sample_i = {{6{sample_data[7]}}, sample_data[7:0], 2'b00};
  assign sample_q = {{6{sample_data[15]}}, sample_data[15:8], 2'b00};
  assign input_i = (pipe_mode[SUBTRACT_CYCLE] == MODE_RESIDUAL) ? signed'(stored[RESIDUAL_DELAY-1][15:0]) : sample_i;
  assign input_q = (pipe_mode[SUBTRACT_CYCLE] == MODE_RESIDUAL) ? signed'(stored[RESIDUAL_DELAY-1][31:16]) : sample_q;
  assign difference_i = 19'(input_i) - 19'(prefix_i[LANES-1]);
  assign difference_q = 19'(input_q) - 19'(prefix_q[LANES-1]);
  assign despread_bank = {pipe_stream[SUBTRACT_CYCLE][1], pipe_chip[SUBTRACT_CYCLE][0]};

  always_comb begin
    if (difference_i > 19'sd32767) begin
      updated_i = 16'sd32767;
    end else if (difference_i < -19'sd32768) begin
      updated_i = -16'sd32768;
    end else begin
      updated_i = 16'(difference_i);
    end
    if (difference_q > 19'sd32767) begin
      updated_q = 16'sd32767;
    end else if (difference_q < -19'sd32768) begin
      updated_q = -16'sd32768;
    end else begin
      updated_q = 16'(difference_q);
    end
  end

  // The despread input has its own register so that the broadcast to the lanes does not
  // load the write data of the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      residual <= '0;
    end else begin
      write_data <= {updated_q, updated_i};
      if (pipe_mode[SUBTRACT_CYCLE] == MODE_DESPREAD) begin
        residual <= bank_data[despread_bank];
      end else begin
        residual <= {updated_q, updated_i};
      end
    end
  end

  // residual output, words in chip and phase order
  localparam int FIFO_DEPTH = 4;

  logic        output_active;
  logic [7:0]  output_word;
  logic        output_last;
  logic [1:0]  output_window_low;
  logic [1:0]  read_pending;
  logic        read_first [2];
  logic        read_phase [2];
  logic        read_parity [2];
  logic [2:0]  fifo_count;
  logic [39:0] fifo [FIFO_DEPTH];
  logic        fifo_pop;
  logic        fifo_push;
  logic [39:0] fifo_word;
  logic [2:0]  fifo_room;

  assign fifo_pop = res_valid && res_ready;
  assign fifo_room = 3'(FIFO_DEPTH) - fifo_count - 3'(read_pending[0]) - 3'(read_pending[1]);
  assign output_read = output_active && !passes_active && fifo_room != 3'd0 && !output_start && !output_cut;
  assign output_parity = output_word[1];
  assign output_addr = {output_word[0], output_window_low, output_word[7:2]};
  assign output_last = (output_word == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_word <= '0;
      output_window_low <= '0;
      output_drop <= 1'b0;
    end else begin
      output_drop <= (output_start || output_cut) && (output_active || read_pending != 2'd0 || fifo_count > 3'd1);
      if (output_start) begin
        output_active <= 1'b1;
        output_word <= '0;
        output_window_low <= output_window;
      end else if (output_cut) begin
        output_active <= 1'b0;
      end else if (output_read) begin
        output_word <= output_word + 8'd1;
        if (output_last) begin
          output_active <= 1'b0;
        end
      end
    end
  end

  // reads in flight, dropped by a cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_first[0] <= 1'b0;
      read_first[1] <= 1'b0;
      read_phase[0] <= 1'b0;
      read_phase[1] <= 1'b0;
      read_parity[0] <= 1'b0;
      read_parity[1] <= 1'b0;
    end else begin
      read_pending[0] <= output_read;
      read_pending[1] <= read_pending[0] && !output_start && !output_cut;
      read_first[0] <= (output_word == 8'd0);
      read_first[1] <= read_first[0];
      read_phase[0] <= output_word[0];
      read_phase[1] <= read_phase[0];
      read_parity[0] <= output_parity;
      read_parity[1] <= read_parity[0];
    end
  end

  // output format, each component sat9(R >>> 2)
  function automatic logic [8:0] scale(input logic [15:0] value);
    logic signed [13:0] shifted;
    shifted = 14'(signed'(value) >>> 2);
    if (shifted > 14'sd255) begin
      scale = 9'h0ff;
    end else if (shifted < -14'sd256) begin
      scale = 9'h100;
    end else begin
      scale = 9'(shifted);
    end
  endfunction

  logic [31:0] antenna0;
  logic [31:0] antenna1;

  assign antenna0 = bank_data[{1'b0, read_parity[1]}];
  assign antenna1 = bank_data[{1'b1, read_parity[1]}];
  assign fifo_word = {read_first[1], read_phase[1], 2'b00, scale(antenna1[31:16]), scale(antenna1[15:0]), scale(antenna0[31:16]), scale(antenna0[15:0])};
  assign fifo_push = read_pending[1] && !output_start && !output_cut;

  // The head of the queue is the output register. A word on offer stays until it is
  // taken, and a cut drops only the rest of its window.
  logic [2:0] fifo_next;

  always_comb begin
    if (output_start || output_cut) begin
      fifo_next = 3'(fifo_count != 3'd0 && !res_ready);
    end else begin
      fifo_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      res_valid <= 1'b0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo[i] <= '0;
      end
    end else if (output_start || output_cut) begin
      fifo_count <= fifo_next;
      res_valid <= (fifo_next != 3'd0);
    end else begin
      fifo_count <= fifo_next;
      res_valid <= (fifo_next != 3'd0);
      if (fifo_pop) begin
        for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
          fifo[i] <= fifo[i+1];
        end
      end
      if (fifo_push) begin
        fifo[2'(fifo_count - 3'(fifo_pop))] <= fifo_word;
      end
    end
  end

  assign res_data = fifo[0];

  /* verilator lint_off SYNCASYNCNET */

  // the residual output never meets a pass on the banks
  assert property (@(posedge clk) disable iff (!rst_n) !(output_read && (regen_read || despread_read || write)));

  /* verilator lint_on SYNCASYNCNET */

endmodule
