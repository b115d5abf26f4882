// Scan flush of every chain at once, on the layout's netlist
`timescale 1ns/1ps

module scan_shift_bench #(
  parameter int CHAINS = 8,
  parameter logic [CHAINS*16-1:0] LENGTHS = '0,
  parameter logic [CHAINS-1:0] INVERTED = '0,
  parameter logic [CHAINS-1:0] ON_FRONT_END = '0,
  parameter int CYCLES = 100,
  parameter int SEED = 1
);

  localparam real PERIOD_NS = 40.0;
  // fe_clk runs apart from clk, as the two are asynchronous
  localparam real FRONT_END_OFFSET_NS = 13.0;

  // ports
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic est_ready;
  logic res_valid;
  logic [39:0] res_data;
  logic sym_valid;
  logic [31:0] sym_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .fe_valid(1'b0),
    .fe_data(32'h0),
    .est_valid(1'b0),
    .est_data(64'h0),
    .est_ready(est_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_ready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern of each chain
  bit pattern [CHAINS][CYCLES];
  int length [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int first_known [CHAINS];
  int edges [CHAINS];
  logic [CHAINS-1:0] done = '0;

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[chain*16 +: 16];
      state = 32'h1 + SEED * 32'h9E37 + chain * 32'h1D873;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        // 32-bit Galois LFSR, taps 32 22 2 1
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
        pattern[chain][cycle] = state[0];
      end
      first_known[chain] = -1;
    end
  end

  // clocks, stopped once every chain is flushed
  initial begin
    #(PERIOD_NS);
    while (!(&done)) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(PERIOD_NS + FRONT_END_OFFSET_NS);
    while (!(&done)) begin
      #(PERIOD_NS / 2.0) fe_clk = 1'b1;
      #(PERIOD_NS / 2.0) fe_clk = 1'b0;
    end
  end

  // At each falling edge of its clock a chain's output is judged and its next input bit set.
  task automatic step(int chain);
    logic expected;
    int cycle;
    cycle = edges[chain];
    if (cycle >= length[chain]) begin
      expected = pattern[chain][cycle - length[chain]] ^ INVERTED[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
        if (unknowns[chain] <= 3)
          $display("GATE chain %0d: scan_out unknown after %0d shifts", chain, cycle);
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $display("GATE chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], cycle, expected);
      end
    end
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
      first_known[chain] = cycle;
    if (cycle < CYCLES) begin
      scan_in[chain] = pattern[chain][cycle];
      edges[chain] = cycle + 1;
    end else begin
      done[chain] = 1'b1;
    end
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!ON_FRONT_END[chain])
        step(chain);

  always @(negedge fe_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (ON_FRONT_END[chain])
        step(chain);

  // first input bits before the first rising edge
  initial begin
    #(PERIOD_NS / 2.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      edges[chain] = 1;
    end
  end

  // result
  initial begin
    int failed;
    wait (&done);
    #1;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("GATE chain %0d length %0d: %0d bits checked, %0d mismatches, %0d unknown, output known from shift %0d",
               chain, length[chain], checked[chain], mismatches[chain], unknowns[chain], first_known[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0) begin
      $display("GATE FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end else begin
      $display("GATE PASS %0d chains flushed over %0d shifts", CHAINS, CYCLES);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((CYCLES + 10) * PERIOD_NS * 2.0);
    $display("GATE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
