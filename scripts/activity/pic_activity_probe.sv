// Counting windows of the activity run, and the symbol unit's stores and load enables,
// entry by entry. The other groups are bound into their own modules by the top.
module pic_activity_probe
  import pic_pkg::*;
();

  localparam int SLOTS = 16;
  localparam int ENTRIES = USERS * SLOTS;

  // core clock and windows
  logic core_clk;
  logic counting;
  logic span_started;
  logic span_counting;
  logic span_mark;

  assign core_clk = pic_activity_top.u_bench.dut.clk;

  // Both reset pins high and every synchronized reset released
  assign counting = pic_activity_top.u_bench.dut.rst_n && pic_activity_top.u_bench.dut.fe_rst_n && pic_activity_top.u_bench.dut.core_rst_n && pic_activity_top.u_bench.dut.front_end_rst_n && pic_activity_top.u_bench.dut.front_end_alive;

  initial begin
    span_started = 1'b0;
  end

  always @(negedge core_clk) begin
    if (counting && pic_activity_top.u_bench.dut.window_start) begin
      span_started <= 1'b1;
    end
  end

  assign span_counting = span_started || (counting && pic_activity_top.u_bench.dut.window_start);
  assign span_mark = pic_activity_top.u_bench.dut.window_end;

  // stores, entry u * SLOTS + s
  logic [ENTRIES*16-1:0] est_value;
  logic [ENTRIES-1:0]    est_present;
  logic [ENTRIES*20-1:0] carry1;
  logic [ENTRIES-1:0]    carry1_valid;
  logic [ENTRIES*20-1:0] carry2;
  logic [ENTRIES-1:0]    carry2_valid;
  logic [ENTRIES-1:0]    scan_pending;
  logic [ENTRIES-1:0]    scan_present;
  logic [ENTRIES*61-1:0] entry;
  logic [ENTRIES-1:0]    estimate_write;
  logic [ENTRIES-1:0]    carry_write;
  logic [ENTRIES-1:0]    passed;
  logic [ENTRIES-1:0]    scan_clear;

  for (genvar u = 0; u < USERS; u++) begin : g_user
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int E = u * SLOTS + s;

      assign est_value[E*16 +: 16] = pic_activity_top.u_bench.dut.u_symbol_unit.est_value[u][s];
      assign est_present[E] = pic_activity_top.u_bench.dut.u_symbol_unit.est_present[u][s];
      assign carry1[E*20 +: 20] = pic_activity_top.u_bench.dut.u_symbol_unit.carry1[u][s];
      assign carry1_valid[E] = pic_activity_top.u_bench.dut.u_symbol_unit.carry1_valid[u][s];
      assign carry2[E*20 +: 20] = pic_activity_top.u_bench.dut.u_symbol_unit.carry2[u][s];
      assign carry2_valid[E] = pic_activity_top.u_bench.dut.u_symbol_unit.carry2_valid[u][s];
      assign scan_pending[E] = pic_activity_top.u_bench.dut.u_symbol_unit.scan_pending[u][s];
      assign scan_present[E] = pic_activity_top.u_bench.dut.u_symbol_unit.scan_present[u][s];
      assign entry[E*61 +: 61] = {est_value[E*16 +: 16], est_present[E], carry1[E*20 +: 20], carry1_valid[E], carry2[E*20 +: 20], carry2_valid[E], scan_pending[E], scan_present[E]};
      assign estimate_write[E] = pic_activity_top.u_bench.dut.u_symbol_unit.g_user[u].g_slot[s].estimate_write;
      assign carry_write[E] = pic_activity_top.u_bench.dut.u_symbol_unit.g_user[u].g_slot[s].carry_write;
      assign passed[E] = pic_activity_top.u_bench.dut.u_symbol_unit.g_user[u].g_slot[s].passed;
      assign scan_clear[E] = pic_activity_top.u_bench.dut.u_symbol_unit.g_user[u].g_slot[s].scan_clear;
    end
  end

  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(16)) u_symbol_unit__est_value (.clk(core_clk), .value(est_value));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__est_present (.clk(core_clk), .value(est_present));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(20)) u_symbol_unit__carry1 (.clk(core_clk), .value(carry1));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__carry1_valid (.clk(core_clk), .value(carry1_valid));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(20)) u_symbol_unit__carry2 (.clk(core_clk), .value(carry2));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__carry2_valid (.clk(core_clk), .value(carry2_valid));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__scan_pending (.clk(core_clk), .value(scan_pending));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__scan_present (.clk(core_clk), .value(scan_present));
  pic_activity_counter #(.ENTRIES(ENTRIES), .WIDTH(61)) u_symbol_unit__entry (.clk(core_clk), .value(entry));

  // load enables named in the RTL
  pic_activity_counter #(.KIND("enable"), .ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__estimate_write (.clk(core_clk), .value(estimate_write));
  pic_activity_counter #(.KIND("enable"), .ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__carry_write (.clk(core_clk), .value(carry_write));
  pic_activity_counter #(.KIND("enable"), .ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__passed (.clk(core_clk), .value(passed));
  pic_activity_counter #(.KIND("enable"), .ENTRIES(ENTRIES), .WIDTH(1)) u_symbol_unit__scan_clear (.clk(core_clk), .value(scan_clear));

endmodule
