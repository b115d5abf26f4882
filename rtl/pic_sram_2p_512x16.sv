// Two-port 512x16 SRAM, port A writes and port B reads
module pic_sram_2p_512x16 (
  input  logic        a_clk,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata
);

  logic [15:0] a_rdata_unused;
  logic        a_read;
  logic        b_write;

  assign a_read = 1'b0;
  assign b_write = 1'b0;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_en),
    .A_WEN(a_en),
    .A_REN(a_read),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata_unused),
    .A_BM(16'hffff),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(b_clk),
    .B_MEN(b_en),
    .B_WEN(b_write),
    .B_REN(b_en),
    .B_ADDR(b_addr),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM(16'hffff),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

  // one access per port and cycle
  assert property (@(posedge a_clk) !(a_en && a_read));
  assert property (@(posedge b_clk) !(b_en && b_write));

endmodule
