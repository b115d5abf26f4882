--- a/tb/gate/gate_reset_bench.sv
+++ b/tb/gate/gate_reset_bench.sv
@@ -156,7 +156,8 @@
   task automatic registers();
     logic [31:0] data;
     access(1'b0, 8'h00, 32'h0, data);
-    if (data[31:8] !== 24'h504901)
+    // stepping C reads ID[15:8] as 0x02
+    if (data[31:8] !== 24'h504902)
       error($sformatf("ID reads %08h", data));
     access(1'b1, 8'h01, 32'h1, data);
     access(1'b0, 8'h01, 32'h0, data);
