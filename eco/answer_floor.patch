--- a/rtl/rte_regs.sv
+++ b/rtl/rte_regs.sv
@@ -102,11 +102,13 @@
 
   // Every access completes in the cycle it is taken, so ack simply follows the request one cycle late. Busy stays
   // up one cycle longer, which lets the fabric side see that the core is idle before it raises the next request.
+  // A core reset lets ack fall with the request but never raises it, so an access taken just before the reset
+  // keeps its answer until the fabric has read it, and is not taken again.
   assign take = req_sync & ~ack_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      ack_q <= 1'b0;
+      ack_q <= ack_q & req_sync;
       busy_q <= 1'b0;
     end else begin
       ack_q <= req_sync;
@@ -206,15 +208,22 @@
   end
 
   // FILING FLOOR
-  // The floor is stored with the write that changes it, to keep the clamp out of EX.
+  // The floor is stored with the write that changes it, to keep the clamp out of EX. It stops at 8,160 us, half
+  // the wheel less the 32 us lag limit: a timer that a lowered floor keeps in its bucket then lies less than half
+  // the wheel behind the wheel time at its walk, where the deadline test still reads it as passed.
+  localparam logic [13:0] FLOOR_LIMIT = 14'd8160;
+
   function automatic logic [13:0] floor_of(input logic [13:0] minimum, input logic [12:0] maximum);
     logic [13:0] ceiling;
+    logic [13:0] least;
     ceiling = (maximum == 13'd0) ? 14'd1 : {1'b0, maximum};
-    return (minimum > ceiling) ? ceiling : minimum;
+    least = (minimum > ceiling) ? ceiling : minimum;
+    return (least > FLOOR_LIMIT) ? FLOOR_LIMIT : least;
   endfunction
 
   // ACCESS REGISTERS
-  // Configuration and the crossing's held answer change only when an access is taken.
+  // Configuration and the crossing's held answer change only when an access is taken. The answer has no reset: a
+  // core reset may come while the fabric is still to read it.
   logic        access_clk;
   logic [31:0] rdata_q;
   logic        err_q;
@@ -228,8 +237,6 @@
 
   always_ff @(posedge access_clk) begin
     if (rst) begin
-      rdata_q <= '0;
-      err_q <= 1'b0;
       time_inc_q <= TIME_INC_RESET;
       rto_min_q <= RTO_MIN_RESET;
       rto_max_q <= RTO_MAX_RESET;
@@ -239,8 +246,6 @@
       init_srtt_q <= INIT_SRTT_RESET;
       init_rttvar_q <= INIT_RTTVAR_RESET;
     end else if (take) begin
-      rdata_q <= read_data;
-      err_q <= access_err;
       if (write_take) begin
         case (cross_addr)
           ADDR_TIME_INC:    time_inc_q <= cross_wdata;
@@ -262,6 +267,13 @@
     end
   end
 
+  always_ff @(posedge access_clk) begin
+    if (!rst && take) begin
+      rdata_q <= read_data;
+      err_q <= access_err;
+    end
+  end
+
   // COUNTERS
   logic                counter_clk;
   logic [COUNTERS-1:0] increments;
