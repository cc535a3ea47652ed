--- a/rtl/rte_regs.sv
+++ b/rtl/rte_regs.sv
@@ -293,10 +293,16 @@
   end
 
   // WALKER LAG
+  // A write taken at LAG_MAX restarts the maximum from the lag of its own
+  // cycle (release 1.1); reads leave it alone.
+  logic lag_restart;
+
+  assign lag_restart = write_take & (cross_addr == ADDR_LAG_MAX);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       lag_max_q <= '0;
-    end else if (lag_us > lag_max_q) begin
+    end else if (lag_restart || lag_us > lag_max_q) begin
       lag_max_q <= lag_us;
     end
   end
