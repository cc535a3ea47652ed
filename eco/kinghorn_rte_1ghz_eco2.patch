--- a/rtl/rte_regs.sv
+++ b/rtl/rte_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [11:0] ADDR_DBG_BITMAP1   = 12'h224;
 
   // RESET VALUES
-  localparam logic [31:0] TIME_INC_RESET    = 32'd38482907;
+  localparam logic [31:0] TIME_INC_RESET    = 32'd34359738;   // 1.00 ns core clock
   localparam logic [13:0] RTO_MIN_RESET     = 14'd20;
   localparam logic [12:0] RTO_MAX_RESET     = 13'd8000;
   localparam logic [2:0]  RETRY_LIMIT_RESET = 3'd6;
--- a/tb/kinghorn_rte_banks7_tb.sv
+++ b/tb/kinghorn_rte_banks7_tb.sv
@@ -196,6 +196,9 @@
     fab_rst_n = 1'b1;
     core_rst_n = 1'b1;
     while (!send_ready) @(posedge core_clk);
+    ahb.read_ok(REG_TIME_INC, value);
+    if (value !== cfg_reset().time_inc)
+      fail($sformatf("TIME_INC reads %0d after the reset, expected its reset value %0d", value, cfg_reset().time_inc));
 
     // ids 0 and 1791 are the first and last of the capacity; 1792 lands on
     // row 0 of bank 0, where connection 0 lives, if it is not rejected
--- a/tb/kinghorn_rte_tb.sv
+++ b/tb/kinghorn_rte_tb.sv
@@ -1074,6 +1074,15 @@
     return 1;
   endfunction
 
+  // TIME_INC after every core reset, before any write to it. The read has no
+  // side effects, so it leaves the counters and LAG_MAX alone.
+  task automatic time_inc_after_reset(string where);
+    bit [31:0] value;
+    reg_read(REG_TIME_INC, value);
+    if (value !== cfg_reset().time_inc)
+      fail($sformatf("TIME_INC reads %0d %s, expected its reset value %0d", value, where, cfg_reset().time_inc));
+  endtask
+
   // Once the walker has caught up, WALKER reads W, which trails now by the
   // ticks dropped so far. WALKER is read first, so the difference can exceed
   // the offset by the time between the reads.
@@ -1199,6 +1208,7 @@
     core_release_cycle = cycle;
     ports_closed_until = cycle + CORE_RELEASE_EDGES + SWEEP_CYCLES;
     wait_core_ready();
+    time_inc_after_reset("after power-on");
   endtask
 
   // END OF TEST
@@ -1800,7 +1810,7 @@
   // After a core reset LAG_MAX is 0 (both releases). W and B start at 0 and
   // the time base from 0, so until send_time reaches 8 units no tick has come
   // and the lag was 0 in every cycle: the read must give 0 exactly, and it
-  // is made well before that tick (about 900 cycles after the release at the
+  // is made well before that tick (about 1,000 cycles after the release at the
   // reset TIME_INC). After a tick, the lag bound of the quiet engine.
   task automatic lag_max_after_reset();
     bit [31:0] value;
@@ -1883,8 +1893,7 @@
       reg_read(addr, value);
       if (value !== cfg_read(model.cfg, addr)) fail($sformatf("register 0x%03h reads 0x%08h after the core reset", addr, value));
     end
-    reg_read(REG_TIME_INC, value);
-    if (value !== TIME_INC_RESET) fail("TIME_INC did not return to its reset value");
+    time_inc_after_reset("after the core reset");
     check_counters("after the core reset");
     quiet_check(traffic_members[0]);
     check_conn(post_open);
@@ -3277,8 +3286,8 @@
 
   // WHEEL TIME
   // Time runs fast in these cases, within the timer slot budget for a few
-  // connections: at 16 times the reset TIME_INC a microsecond is about 56
-  // cycles or 18 timer slots, and at 64 times about 14 cycles or 4 slots,
+  // connections: at 16 times the reset TIME_INC a microsecond is about 62
+  // cycles or 20 timer slots, and at 64 times about 16 cycles or 5 slots,
   // against the walker's 2 for an empty bucket.
 
   // EXACT CASES
@@ -3975,6 +3984,126 @@
     backoff_wrap();
   endtask
 
+  // TIME BASE AT THE RESET RATE
+  // TIME_INC is never written here, so the time base runs at its reset value
+  // of 2^32 / 125, rounded: a 125 ns unit every 125 cycles of the 1.00 ns core
+  // clock and a bucket every 1,000. Every expected time comes from the cycle
+  // count, never from send_time, so a wrong rate shows instead of carrying
+  // the expectation along with it.
+  //
+  // The core leaves reset on the fourth rising edge after core_rst_n rises,
+  // so the accumulator adds from the fifth, and the unit counter takes the
+  // carry a cycle later from a register. After edge n of the release,
+  // send_time is therefore ((n - 5) * TIME_INC) >> 32 exactly. The monitor
+  // samples three quarters of a cycle after the edge, when the port has
+  // settled, so send_time is checked at every sample without tolerance.
+  localparam int TIME_BASE_LATENCY = 5;  // rising edges from the release to the first unit counted
+
+  bit time_base_check = 0;
+  int time_base_misses = 0;
+
+  function automatic longint reset_rate_units(longint edges);
+    longint counted = edges - TIME_BASE_LATENCY;
+    if (counted <= 0) return 0;
+    return (counted * longint'(cfg_reset().time_inc)) >> 32;
+  endfunction
+
+  always @(sample) begin
+    longint edges;
+    if (time_base_check && core_rst_n) begin
+      edges = cycle - core_release_cycle;
+      if (longint'(send_time) != reset_rate_units(edges)) begin
+        if (time_base_misses == 0)
+          fail($sformatf("send_time is %0d units %0d cycles after the reset, expected %0d at the reset TIME_INC",
+                         send_time, edges, reset_rate_units(edges)));
+        time_base_misses++;
+      end
+    end
+  end
+
+  // The core answers a NOW read with now from one cycle between the start
+  // and the end of the access. The crossing's wait states make that cycle
+  // unknown, so the value may lie anywhere between the times of the two.
+  task automatic now_at_reset_rate(string where);
+    longint    first = cycle - core_release_cycle;
+    longint    last;
+    longint    low;
+    longint    high;
+    bit [31:0] value;
+    reg_read(REG_NOW, value);
+    last = cycle - core_release_cycle;
+    low = reset_rate_units(first) >> 3;
+    high = reset_rate_units(last) >> 3;
+    if (value < low || value > high)
+      fail($sformatf("NOW reads %0d %s, %0d to %0d cycles after the reset, expected %0d to %0d us at the reset TIME_INC",
+                     value, where, first, last, low, high));
+  endtask
+
+  // A timer record presented at cycle first must come from the walk of the
+  // bucket that holds that cycle at the reset rate. The walk starts at the
+  // bucket's tick and presents a lone connection's record within a few
+  // frames, far inside the bucket's 1,000 cycles.
+  function automatic void timeout_in_bucket(int index, longint first, longint bucket);
+    longint edges = first - core_release_cycle;
+    longint shown = (reset_rate_units(edges) >> 3) - w_offset_us;
+    longint tick = TIME_BASE_LATENCY + ((8 * (bucket + w_offset_us) << 32) + longint'(cfg_reset().time_inc) - 1) / longint'(cfg_reset().time_inc);
+    if (shown != bucket)
+      fail($sformatf("time base: timeout %0d presented %0d cycles after the reset, in bucket %0d at the reset TIME_INC, expected bucket %0d",
+                     index, edges, shown, bucket));
+    else
+      note($sformatf("time base: timeout %0d in bucket %0d, %0d cycles after its tick", index, bucket, edges - tick));
+  endfunction
+
+  // With INIT_SRTT 80 and INIT_RTTVAR 20, rto_base is 20 us, the filing
+  // floor, so the timer is filed in the bucket of its deadline. The send
+  // goes just after a tick and applies in the microsecond in which it was
+  // accepted, at W = now less the measured offset. The timeout sets the
+  // next deadline 40 us later (backoff 1), which is filed at the floor and
+  // then again in its own bucket.
+  task automatic test_time_base();
+    int     conn = 77;
+    longint start;
+    longint sent;
+    longint applied;
+    longint deadline;
+    time_base_check = 1;
+    now_at_reset_rate("after the reset");
+    config_write(REG_INIT_SRTT, 80);
+    config_write(REG_INIT_RTTVAR, 20);
+    open_conn(conn, 24'd500);
+    wait_quiet();
+    now_at_reset_rate("before the send");
+    exact_wheel(1);
+
+    // the send, just after a tick
+    next_tick();
+    start = now_us;
+    send_record(SEND_DATA, conn, 24'd500);
+    end_of_tick(start, "time base");
+    expect_walk(conn);
+    sent = last_send_accept[conn] - core_release_cycle;
+    applied = sent + APPLY_CYCLES;
+    if (reset_rate_units(sent) >> 3 != reset_rate_units(applied) >> 3)
+      fail($sformatf("time base: a tick at the reset rate falls between the send at cycle %0d and its application", sent));
+    deadline = (reset_rate_units(sent) >> 3) - w_offset_us + 20;
+
+    // the first timeout at the deadline, the second 40 us later
+    wait_timeouts(conn, 1, start + 30, "time base");
+    timeout_in_bucket(1, rtx_first, deadline);
+    expect_walk(conn);
+    now_at_reset_rate("after the first timeout");
+    wait_timeouts(conn, 2, start + 70, "time base");
+    timeout_in_bucket(2, rtx_first, deadline + 40);
+    ack_q.push_back(ack_all(conn, 20));
+    wait_quiet();
+    check_walks("time base", start - w_offset_us);
+    exact_wheel(0);
+    check_conn(conn);
+    now_at_reset_rate("at the end");
+    if (model.cfg.time_inc !== cfg_reset().time_inc) fail("time base: TIME_INC was written");
+    if (time_base_misses > 1) note($sformatf("send_time missed the reset rate in %0d samples", time_base_misses));
+  endtask
+
   // RANDOM
 
   task automatic quiet_check(int conn);
@@ -4058,7 +4187,7 @@
 
   initial begin
     @(tests_start);
-    if (!(test_name inside {"workload", "idle", "core_reset", "fabric_reset", "sack_credit", "timers", "same_conn", "backpressure", "registers", "random", "wheel"})) fail($sformatf("unknown test %s", test_name));
+    if (!(test_name inside {"workload", "idle", "core_reset", "fabric_reset", "sack_credit", "timers", "same_conn", "backpressure", "registers", "random", "wheel", "time_base"})) fail($sformatf("unknown test %s", test_name));
   end
 
   initial begin
@@ -4148,5 +4277,13 @@
       finish_test();
     end
   end
+
+  initial begin
+    @(tests_start);
+    if (test_name == "time_base") begin
+      test_time_base();
+      finish_test();
+    end
+  end
 
 endmodule
--- a/tb/rte_ref_model.sv
+++ b/tb/rte_ref_model.sv
@@ -43,7 +43,7 @@
   localparam bit [11:0] REG_DBG_BITMAP0 = 12'h220;
 
   localparam bit [31:0] ID_VALUE = 32'h4B52_5445;
-  localparam bit [31:0] TIME_INC_RESET = 32'd38482907;
+  localparam bit [31:0] TIME_INC_RESET = 32'd34359738;   // 1.00 ns core clock
 
   typedef struct {
     bit [23:0] una;
