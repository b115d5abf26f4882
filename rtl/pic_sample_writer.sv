// The sample writer captures each front-end valid on fe_clk and writes both antennas into
// the buffers of its sample phase, at the chip count mod 512. The chip pointer leaves this
// domain in Gray code beside the frame window index, and the core reads the buffers on
// port B with a fixed latency.
module pic_sample_writer (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  output logic [8:0]  ptr_gray,
  output logic [8:0]  frame_window,
  input  logic        clk,
  input  logic        rd_en,
  input  logic [1:0]  rd_stream,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data
);

  localparam int GUARD_CYCLES = 6;
  localparam logic [15:0] LAST_CHIP = 16'(pic_pkg::FRAME_CHIPS - 1);

  logic [2:0]  guard_count;
  logic        guard_done;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        phase;
  logic [15:0] frame_chip;
  logic [15:0] frame_chip_next;
  logic [8:0]  pointer_next;

  // Valids in the first eight fe_clk cycles after the reset pin rises are dropped. The
  // reset synchronizer takes two of them, the guard counter the rest.
  assign guard_done = (guard_count == 3'(GUARD_CYCLES));

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 3'd1;
    end
  end

  // input capture
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= fe_valid & guard_done;
      sample_data <= fe_data;
    end
  end

  // phase and chip count
  assign frame_chip_next = (frame_chip == LAST_CHIP) ? 16'd0 : frame_chip + 16'd1;
  assign pointer_next = frame_chip_next[8:0];

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      phase <= 1'b0;
      frame_chip <= '0;
      ptr_gray <= '0;
    end else if (sample_valid) begin
      phase <= ~phase;
      if (phase) begin
        frame_chip <= frame_chip_next;
        ptr_gray <= pointer_next ^ (pointer_next >> 1);
      end
    end
  end

  // The window index is the top of the frame chip count, so it moves in the same edge as
  // the pointer's bits [6:0] wrap to zero.
  assign frame_window = frame_chip[15:7];

  // antenna buffers, one per stream
  logic [3:0]  write_enable;
  logic [3:0]  read_enable;
  logic [15:0] buffer_rdata [4];
  logic [15:0] buffer_data [4];
  logic [1:0]  stream_delayed;
  logic [1:0]  stream_selected;

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    assign write_enable[s] = sample_valid & (phase == s[0]);
    assign read_enable[s] = rd_en & (rd_stream == 2'(s));

    pic_sram_2p_512x16 u_buffer (
      .a_clk(fe_clk),
      .a_en(write_enable[s]),
      .a_addr(frame_chip[8:0]),
      .a_wdata(s[1] ? sample_data[31:16] : sample_data[15:0]),
      .b_clk(clk),
      .b_en(read_enable[s]),
      .b_addr(rd_addr),
      .b_rdata(buffer_rdata[s])
    );

    // register at the read pins
    always_ff @(posedge clk) begin
      buffer_data[s] <= buffer_rdata[s];
    end
  end

  // stream select
  always_ff @(posedge clk) begin
    stream_delayed <= rd_stream;
    stream_selected <= stream_delayed;
  end

  assign rd_data = buffer_data[stream_selected];

endmodule
