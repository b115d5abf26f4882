--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -1,6 +1,14 @@
 // Top-level testbench of the parallel interference canceller
 `timescale 1ns/1ps
 
+// A stepping's design file may set its ID[15:8] and the folder of its own cases.
+`ifndef ID_STEPPING
+`define ID_STEPPING 1
+`endif
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases"
+`endif
+
 module pic_tb;
 
   import pic_pkg::*;
@@ -22,7 +30,7 @@
   localparam logic [7:0] ADDRESS_WINDOW_CYCLES_MAX = 8'h04;
   localparam logic [7:0] ADDRESS_RES_DROP = 8'h0A;
   localparam logic [7:0] ADDRESS_SYM_DROP = 8'h0B;
-  localparam logic [31:0] ID_VALUE = {16'h5049, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5049, 8'(`ID_STEPPING), 8'(LANES)};
 
   // final reads kept by the bench
   localparam int FINAL_NONE = 0;
@@ -132,7 +140,7 @@
 
   // settings
   string test_name = "";
-  string case_root = "tests/cases";
+  string case_root = `CASE_ROOT;
   string case_path = "";
   real clk_period_ns = 8.68;
   real fe_high_ns = 16.275;
@@ -438,7 +446,8 @@
 
   // The sign-off runs +test=NAME for workload, delay63, split, streams, estimates, finger_move,
   // fe_reset, core_reset, resets, backpressure and registers, and once more
-  // "+test=resets +seed=7 +fe_drift_ps=1" so that the resets meet other clock phases.
+  // "+test=resets +seed=7 +fe_drift_ps=1" so that the resets meet other clock phases. Stepping C
+  // runs registers_c, which begins with the registers case, in place of registers.
 
   // configuration
   initial begin : setup
