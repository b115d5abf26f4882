--- a/rtl/pic.sv
+++ b/rtl/pic.sv
@@ -113,6 +113,7 @@
   logic [15:0] late_est;
   logic [15:0] stale_est;
   logic [15:0] sym_drop;
+  logic        sym_drop_event;
   logic        clear_missing;
   logic        clear_late;
   logic        clear_stale;
@@ -203,6 +204,7 @@
     .late_est(late_est),
     .stale_est(stale_est),
     .sym_drop(sym_drop),
+    .sym_drop_event(sym_drop_event),
     .clear_missing(clear_missing),
     .clear_late(clear_late),
     .clear_stale(clear_stale),
@@ -360,6 +362,7 @@
     .late_est(late_est),
     .stale_est(stale_est),
     .sym_drop(sym_drop),
+    .sym_drop_event(sym_drop_event),
     .clear_missing(clear_missing),
     .clear_late(clear_late),
     .clear_stale(clear_stale),
--- a/rtl/pic_sequencer.sv
+++ b/rtl/pic_sequencer.sv
@@ -59,6 +59,7 @@
   input  logic [15:0] late_est,
   input  logic [15:0] stale_est,
   input  logic [15:0] sym_drop,
+  input  logic        sym_drop_event,
   output logic        clear_missing,
   output logic        clear_late,
   output logic        clear_stale,
@@ -206,6 +207,7 @@
   logic [15:0] late_window_count;
   logic [15:0] abandoned_count;
   logic [15:0] res_drop_count;
+  logic        status_error;
   logic [15:0] window_cycles_max;
   logic [8:0]  last_window;
   logic [8:0]  first_window;
@@ -405,9 +407,9 @@
   always_comb begin
     register_value = '0;
     case (port_addr)
-      8'h00: register_value = {16'h5049, 8'h01, 8'(LANES)};
+      8'h00: register_value = {16'h5049, 8'h02, 8'(LANES)};
       8'h01: register_value = {31'd0, run};
-      8'h02: register_value = {30'd0, hold, restart_done && run && !hold};
+      8'h02: register_value = {28'd0, status_error, 1'b0, hold, restart_done && run && !hold};
       8'h03: register_value = {7'd0, first_window, 7'd0, last_window};
       8'h04: register_value = {16'd0, window_cycles_max};
       8'h05: register_value = {16'd0, late_window_count};
@@ -1339,6 +1341,22 @@
     return sum[16] ? 16'hffff : sum[15:0];
   endfunction
 
+  // STATUS.error follows the four counters' events, whatever the counters do with them, so an
+  // event wins over a clear in the same cycle.
+  logic status_event;
+
+  assign status_event = window_drop || abandon || output_drop || sym_drop_event;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_error <= 1'b0;
+    end else if (status_event) begin
+      status_error <= 1'b1;
+    end else if (write_strobe && port_addr == 8'h02) begin
+      status_error <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       late_window_count <= '0;
--- a/rtl/pic_symbol_unit.sv
+++ b/rtl/pic_symbol_unit.sv
@@ -49,6 +49,7 @@
   output logic [15:0]          late_est,
   output logic [15:0]          stale_est,
   output logic [15:0]          sym_drop,
+  output logic                 sym_drop_event,
   input  logic                 clear_missing,
   input  logic                 clear_late,
   input  logic                 clear_stale,
@@ -965,13 +966,18 @@
     .count(stale_est)
   );
 
+  logic [6:0] drop_step;
+
+  assign drop_step = drop_scan ? scan_left - 7'(sym_valid && scan_state == SCAN_WAIT) : 7'd0;
+  assign sym_drop_event = drop_step != 7'd0;
+
   pic_status_counter #(
     .STEP_BITS(7)
   ) u_sym_drop (
     .clk(clk),
     .rst_n(core_rst_n),
     .clear(clear_symdrop),
-    .step(drop_scan ? scan_left - 7'(sym_valid && scan_state == SCAN_WAIT) : 7'd0),
+    .step(drop_step),
     .count(sym_drop)
   );
 
