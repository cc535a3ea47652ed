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
--- a/tb/kinghorn_rte_tb.sv
+++ b/tb/kinghorn_rte_tb.sv
@@ -1151,6 +1151,11 @@
       tries++;
     end while (at_open_ports && !(send_ready === 1'b1 && ack_ready === 1'b1) && tries < 200);
     #(core_period * 0.3);
+    core_reset_fall();
+    core_reset_rise(low_cycles);
+  endtask
+
+  function automatic void core_reset_fall();
     core_rst_n = 1'b0;
     in_core_reset = 1;
     reset_port_fail_seen = 0;
@@ -1161,6 +1166,10 @@
     flush_ports = 1;
     send_pending_conn = -1;
     ack_pending_conn = -1;
+  endfunction
+
+  // Holds the reset over the given number of rising edges of core_clk.
+  task automatic core_reset_rise(int low_cycles);
     repeat (low_cycles) @(posedge core_clk);
     @(negedge core_clk);
     flush_ports = 0;
@@ -1742,6 +1751,109 @@
     config_write(REG_RETRY_LIMIT, 6);
   endtask
 
+  // READ CUT BY A CORE RESET
+  // core_rst_n falls 3.0 to 11.05 ns after the edge that takes the address
+  // phase of a word read, in 350 ps steps, and is held low over 8 rising
+  // edges of core_clk, or over exactly one in the short trials. A read of a
+  // core-domain register that the core took on one of the first two edges
+  // after the fall must end OKAY with the value from before the reset, any
+  // other with ERROR. An unmapped address ends with ERROR in every trial.
+  // SEND_APPLIED is read after a different number of OPENs in each trial, so
+  // that a stale answer shows.
+  // Every fall lies 5 ps past its nominal offset. On the exact offsets one
+  // fall met the monitor's sample in the same time step, which then saw the
+  // readies still high with the reset already low.
+  int cut_okay = 0;
+  int cut_error = 0;
+  int cut_done_before = 0;
+
+  task automatic cut_read_trial(bit [11:0] addr, bit [31:0] expected, bit mapped, real fall_ns, int low_edges);
+    bit [31:0] value;
+    bit        error;
+    int        waits;
+    bit        aborted;
+    bit        waiting = 0;
+    string     where;
+
+    ahb.acquire();
+    ahb.begin_transfer(1'b0, addr, 32'h0, 3'd2, 3'd0);
+    fork
+      ahb.finish_transfer(addr, value, error, waits, aborted);
+      begin
+        #(fall_ns);
+        waiting = !ahb_hreadyout;
+        core_reset_fall();
+        core_reset_rise(low_edges);
+      end
+    join
+    ahb.release_bus();
+
+    where = $sformatf("read of 0x%03h with core_rst_n falling %0.3f ns after its address phase, low over %0d edges",
+                      addr, fall_ns, low_edges);
+    if (aborted) fail($sformatf("%s: no response", where));
+    else if (!mapped && !error) fail($sformatf("%s: OKAY with 0x%08h, expected ERROR at an unmapped address", where, value));
+    else if (mapped && !error && value !== expected) fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h from before the reset", where, value, expected));
+    else if (mapped && error && !waiting) fail($sformatf("%s: ERROR, though it had ended before the fall", where));
+    if (mapped && !waiting) cut_done_before++;
+    else if (mapped && !error) cut_okay++;
+    else if (mapped) cut_error++;
+    wait_core_ready();
+
+    // After a one-edge pulse send_time returns to 0 only once the pin is high
+    // again, which the monitor takes for a forward wrap, so the count
+    // restarts from send_time.
+    if (low_edges < 3) begin
+      abs_units = longint'(send_time);
+      last_send_time = send_time;
+      now_us = abs_units >> 3;
+    end
+  endtask
+
+  task automatic reads_cut_by_reset();
+    bit [11:0] unmapped[2] = '{12'h12C, 12'h300};
+    int        long_trials = 24;
+    int        short_trials = 6;
+    bit [11:0] addr;
+    bit [31:0] expected;
+    bit [31:0] value;
+    bit        mapped;
+    real       fall_ns;
+    int        low_edges;
+    wait_quiet();
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int trial = 0; trial < long_trials + short_trials; trial++) begin
+        if (trial < long_trials) begin
+          fall_ns = 3.005 + 0.35 * trial;
+          low_edges = 8;
+        end else begin
+          fall_ns = 3.005 + 0.35 * (4 * (trial - long_trials) + 1);
+          low_edges = 1;
+        end
+        mapped = kind < 2;
+        expected = 0;
+        if (kind == 0) begin
+          addr = REG_INIT_SRTT;
+          config_write(REG_INIT_SRTT, 1234);
+          expected = 1234;
+        end else if (kind == 1) begin
+          addr = REG_COUNTER0 + 12'(4 * SEND_APPLIED);
+          for (int i = 0; i < 3 + trial % 5; i++) send_record(SEND_OPEN, 900 + i, 24'(i));
+          wait_quiet();
+          expected = model.counters[SEND_APPLIED];
+          reg_read(addr, value);
+          if (value !== expected) fail($sformatf("SEND_APPLIED reads %0d before the cut read, expected %0d", value, expected));
+        end else begin
+          addr = unmapped[kind - 2];
+        end
+        cut_read_trial(addr, expected, mapped, fall_ns, low_edges);
+      end
+    end
+    note($sformatf("reads cut by a core reset: %0d OKAY, %0d ERROR, %0d ended before the fall, of %0d reads of mapped registers",
+                   cut_okay, cut_error, cut_done_before, 2 * (long_trials + short_trials)));
+    if (cut_okay == 0) fail("no read cut by a core reset ended OKAY, so the window of the first two edges was never hit");
+    if (cut_error == 0) fail("no read cut by a core reset ended with ERROR");
+  endtask
+
   // CORE RESET
   longint send_open_cycle = -1;
   longint ack_open_cycle = -1;
@@ -1891,6 +2003,7 @@
   endtask
 
   task automatic test_core_reset();
+    reads_cut_by_reset();
     config_write(REG_RTO_MIN, 1000);
     config_write(REG_INIT_CWND, 20);
     config_write(REG_TIME_INC, TIME_INC_RESET * 2);
@@ -3964,8 +4077,127 @@
     lag_bound_us = 2;
   endtask
 
+  // FLOOR LOWERED UNDER A COARSE BUCKET
+  // With RTO_MIN = RTO_MAX = 8191 the floor stands at its limit of 8,160 us,
+  // and a DATA record in the microsecond with W[7:0] = 1 files its timer in
+  // the coarse bucket whose cascade is 7,935 us later. RTO_MAX then falls
+  // to 20 (or 0, a floor of 1 us) and an ACK sets a deadline that far ahead.
+  // The timer must fire at the cascade. From 3 us before it, 16 ACKs of
+  // other connections fill the retransmit queue under rtx_ready low and hold
+  // the walker, until LAG_MAX reads 32 or for hold_us, so that the walk comes
+  // with the lag at or near its limit. An engine that files the timer the
+  // full 8,191 us ahead keeps it in the next coarse bucket and misses this
+  // cascade.
+  // Time runs 64 times fast except around the filing and the cascade, where
+  // it runs at the reset rate so that the events and the hold fall in the
+  // intended microseconds.
+  task automatic coarse_floor(int conn, int first_filler, int lowered_max, int hold_us);
+    int        fillers = 16;
+    int        floor_before;
+    bit [31:0] base_inc;
+    bit [31:0] value;
+    longint    filed_w;
+    longint    cascade;
+    longint    offset;
+    longint    release_us;
+    longint    shown = -1;
+    string     what = $sformatf("coarse floor with RTO_MAX lowered to %0d", lowered_max);
+
+    // settings
+    reg_read(REG_TIME_INC, base_inc);
+    config_write(REG_INIT_SRTT, 0);
+    config_write(REG_INIT_RTTVAR, 0);
+    config_write(REG_INIT_CWND, 64);
+    config_write(REG_RETRY_LIMIT, 7);
+    config_write(REG_RTO_MIN, 8191);
+    config_write(REG_RTO_MAX, 8191);
+    open_conn(conn, 24'h300);
+    for (int i = 0; i < fillers; i++) send_record(SEND_OPEN, first_filler + i, 24'd0);
+    wait_quiet();
+    measure_exact_offset();
+    lag_max_write(32'h0, 0, 1);
+    floor_before = rto_floor(model.cfg);
+
+    // filing in the microsecond with W[7:0] = 1
+    config_write(REG_TIME_INC, base_inc * 64);
+    while ((now_us - w_offset_us) % 256 != 236) @(posedge core_clk);
+    config_write(REG_TIME_INC, base_inc);
+    while ((now_us - w_offset_us) % 256 != 1) @(posedge core_clk);
+    wait_cycles(2);
+    filed_w = now_us - w_offset_us;
+    for (int i = 0; i < 3; i++) send_record(SEND_DATA, conn, 24'h300 + 24'(i));
+    for (int i = 0; i < fillers; i++) send_record(SEND_DATA, first_filler + i, 24'd0);
+    wait_inputs();
+    wait_cycles(40);
+    config_write(REG_RTO_MAX, lowered_max);
+    ack_record(conn, 24'h301, 64'h0, 8);
+    wait_inputs();
+    cascade = filed_w + floor_before;
+    cascade -= cascade % 256;
+    note($sformatf("%s: filed at W %0d with a floor of %0d us, cascade at W %0d, %0d us later",
+                   what, filed_w, floor_before, cascade, cascade - filed_w));
+
+    // fast to just before the cascade
+    config_write(REG_TIME_INC, base_inc * 64);
+    while (now_us - w_offset_us < cascade - 9) @(posedge core_clk);
+    config_write(REG_TIME_INC, base_inc);
+    if (now_us - w_offset_us > cascade - 4)
+      fail($sformatf("%s: the time base slowed only %0d us before the cascade", what, cascade - now_us + w_offset_us));
+    while (now_us - w_offset_us < cascade - 3) @(posedge core_clk);
+
+    // the walker held from 3 us before the cascade
+    late_check = 0;
+    lag_bound_us = LAG_LIMIT + 100;
+    w_spread_us = LAG_LIMIT + 100;
+    offset = w_offset_us;
+    rtx_hold_low = 1;
+    for (int i = 0; i < fillers; i++) ack_q.push_back(ack_all(first_filler + i, 20));
+    if (hold_us == 0) begin
+      do reg_read(REG_LAG_MAX, value);
+      while (value < LAG_LIMIT && now_us - w_offset_us < cascade + 100);
+      if (value < LAG_LIMIT) fail($sformatf("%s: LAG_MAX reads %0d with the walker held", what, value));
+    end else begin
+      wait_until_us(cascade + offset - 3 + hold_us);
+      reg_read(REG_LAG_MAX, value);
+      if (value < hold_us / 2) fail($sformatf("%s: LAG_MAX reads %0d after a hold of %0d us", what, value, hold_us));
+    end
+    if (ack_q.size() > 0) fail($sformatf("%s: %0d ACKs still wait at the end of the hold", what, ack_q.size()));
+    rtx_hold_low = 0;
+    release_us = now_us;
+    note($sformatf("%s: walker released %0d us after the cascade's tick, LAG_MAX %0d", what, release_us - cascade - offset, value));
+
+    // the timeout at the cascade, after the lag and the queue's drain
+    while (timeouts_seen[conn] == 0 && now_us < cascade + offset + LAG_LIMIT + 3) @(posedge core_clk);
+    foreach (rtx_seen[conn][i])
+      if (shown < 0 && rtx_seen[conn][i].rec[63:62] == RTX_TYPE_TIMEOUT) shown = rtx_seen[conn][i].us;
+    if (shown < 0)
+      fail($sformatf("%s: no timeout of conn %0d by %0d us after the cascade walk of W %0d",
+                     what, conn, now_us - cascade - offset, cascade));
+    else if (shown < cascade + offset || shown > cascade + offset + LAG_LIMIT + 3)
+      fail($sformatf("%s: timeout of conn %0d %0d us after the cascade walk of W %0d, expected 0 to %0d",
+                     what, conn, shown - cascade - offset, cascade, LAG_LIMIT + 3));
+    else
+      note($sformatf("%s: timeout of conn %0d %0d us after the cascade walk", what, conn, shown - cascade - offset));
+    if (model.may_time_out(conn)) ack_q.push_back(ack_all(conn, 20));
+    wait_quiet();
+    late_check = 1;
+    wait_us(5);
+    measure_wheel_offset(offset);
+    lag_bound_us = 2;
+    check_conn(conn);
+    config_write(REG_RTO_MIN, 20);
+    config_write(REG_RTO_MAX, 8000);
+    config_write(REG_RETRY_LIMIT, 6);
+    config_write(REG_INIT_CWND, 10);
+    config_write(REG_INIT_SRTT, 800);
+    config_write(REG_INIT_RTTVAR, 200);
+    config_write(REG_TIME_INC, base_inc);
+  endtask
+
   task automatic test_wheel();
     watchdog_cycles = 2000000;
+    coarse_floor(1200, 1208, 20, 0);
+    coarse_floor(1201, 1224, 0, 16);
     one_bucket();
     floor_falls();
     timeouts_under_backpressure();
--- a/tb/rte_ref_model.sv
+++ b/tb/rte_ref_model.sv
@@ -208,9 +208,13 @@
     return int'(value);
   endfunction
 
-  // Filing floor, the furthest a connection is filed ahead of the walker
+  // Filing floor, the furthest a connection is filed ahead of the walker. It
+  // stops at 8,160 us, so that a timer kept in its bucket by a lowered floor
+  // still reads as passed at a walk 32 us behind the wheel time.
+  localparam int FLOOR_LIMIT_US = 8160;
+
   function automatic int rto_floor(cfg_t cfg);
-    return max_int(min_int(cfg.rto_min, cfg.rto_max), 1);
+    return min_int(max_int(min_int(cfg.rto_min, cfg.rto_max), 1), FLOOR_LIMIT_US);
   endfunction
 
   function automatic int credit(conn_t c);
