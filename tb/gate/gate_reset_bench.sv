// Control outputs of the layout's netlist from an unknown start, through each reset
`timescale 1ns/1ps

module gate_reset_bench #(
  parameter real CLK_PERIOD_NS = 8.68,
  parameter real FE_PERIOD_NS = 32.55,
  parameter int FIRST_RUN_CYCLES = 23000,
  parameter int RUN_CYCLES = 300,
  parameter int SETTLE_CYCLES = 4
);

  localparam int ACCESS_TIMEOUT = 64;

  // ports
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic fe_valid = 1'b0;
  logic [31:0] fe_data = 32'h0;
  logic est_valid = 1'b0;
  logic [63:0] est_data = 64'h0;
  logic est_ready;
  logic res_valid;
  logic [39:0] res_data;
  logic res_ready = 1'b1;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  pic dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_ready(est_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    #(CLK_PERIOD_NS / 2.0);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
  end

  // phases of the run
  string phase = "both resets";
  bit armed = 1'b0;
  int errors = 0;
  int checked [string];
  int unknown [4];
  int high [4];
  int data_unknown [2];
  string names [4] = '{"est_ready", "res_valid", "sym_valid", "reg_ack"};

  task automatic error(string message);
    errors++;
    if (errors <= 10)
      $display("GATE %.1f ns, %s: %s", $realtime, phase, message);
  endtask

  // Control outputs are judged at each falling edge of clk, once settled.
  always @(negedge clk) begin
    logic [3:0] outputs;
    outputs = {reg_ack, sym_valid, res_valid, est_ready};
    if (armed) begin
      if (!checked.exists(phase))
        checked[phase] = 0;
      checked[phase]++;
      for (int index = 0; index < 4; index++)
        if ($isunknown(outputs[index])) begin
          unknown[index]++;
          error($sformatf("%s is unknown", names[index]));
        end else if (outputs[index]) begin
          high[index]++;
        end
      if (res_valid === 1'b1 && $isunknown(res_data))
        data_unknown[0]++;
      if (sym_valid === 1'b1 && $isunknown(sym_data))
        data_unknown[1]++;
      if (!rst_n && outputs !== 4'b0000)
        error($sformatf("control outputs %b while rst_n is low", outputs));
    end
  end

  // samples at the interface's pace: quiet for 8 fe_clk cycles after reset, then a valid every 4th cycle
  int fe_quiet = 0;
  int fe_count = 0;
  always @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      fe_quiet <= 0;
      fe_valid <= 1'b0;
    end else if (fe_quiet < 8) begin
      fe_quiet <= fe_quiet + 1;
      fe_valid <= 1'b0;
    end else begin
      fe_count <= fe_count + 1;
      fe_valid <= (fe_count % 4) == 0;
      fe_data <= {fe_count[7:0] ^ 8'h5A, fe_count[7:0], ~fe_count[7:0], fe_count[7:0] + 8'h11};
    end
  end

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    if (reg_ack !== 1'b1)
      error($sformatf("no acknowledge of %s %02h in %0d cycles", write ? "write" : "read", address, ACCESS_TIMEOUT));
    else if (!write && $isunknown(reg_rdata))
      error($sformatf("read of %02h gave %08h", address, reg_rdata));
  endtask

  // register traffic after a release: identity, run on, status
  task automatic registers();
    logic [31:0] data;
    access(1'b0, 8'h00, 32'h0, data);
    if (data[31:8] !== 24'h504901)
      error($sformatf("ID reads %08h", data));
    access(1'b1, 8'h01, 32'h1, data);
    access(1'b0, 8'h01, 32'h0, data);
    if (data !== 32'h1)
      error($sformatf("CTRL reads %08h after run was set", data));
    access(1'b0, 8'h02, 32'h0, data);
  endtask

  // user 0 on at SF 16 with its fingers off, so that a window sends soft symbols
  task automatic configure();
    logic [31:0] data;
    access(1'b1, 8'h10, 32'h0000_0123, data);
    access(1'b1, 8'h18, 32'h8080_0001, data);
    for (int finger = 0; finger < 8; finger++) begin
      access(1'b1, 8'h80 + 2 * finger, 32'h0, data);
      access(1'b1, 8'h81 + 2 * finger, 32'h0, data);
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    // both resets from the unknown start, held over 6 fe_clk cycles
    run(2);
    armed = 1'b1;
    #(6 * FE_PERIOD_NS + 1.3);
    rst_n = 1'b1;
    #(0.7 * FE_PERIOD_NS);
    fe_rst_n = 1'b1;
    run(SETTLE_CYCLES);
    configure();
    registers();
    run(FIRST_RUN_CYCLES);

    // core reset alone, 6 clk cycles
    phase = "core reset";
    #(0.3 * CLK_PERIOD_NS);
    rst_n = 1'b0;
    #(6 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    run(SETTLE_CYCLES);
    registers();
    run(RUN_CYCLES);

    // front-end reset alone, 5 fe_clk cycles
    phase = "front-end reset";
    #(0.45 * CLK_PERIOD_NS);
    fe_rst_n = 1'b0;
    #(5 * FE_PERIOD_NS);
    fe_rst_n = 1'b1;
    run(SETTLE_CYCLES);
    registers();
    run(RUN_CYCLES);

    foreach (checked[name])
      $display("GATE %s: %0d cycles checked", name, checked[name]);
    for (int index = 0; index < 4; index++)
      $display("GATE %s unknown in %0d cycles, high in %0d", names[index], unknown[index], high[index]);
    $display("GATE res_data unknown in %0d and sym_data in %0d of their valid cycles, not judged",
             data_unknown[0], data_unknown[1]);
    if (errors != 0) begin
      $display("GATE FAIL %0d errors", errors);
      $error("control outputs unknown or wrong after reset");
    end else begin
      $display("GATE PASS control outputs known after every reset");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2 * (FIRST_RUN_CYCLES + 2 * RUN_CYCLES + 1000) * CLK_PERIOD_NS);
    $display("GATE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
