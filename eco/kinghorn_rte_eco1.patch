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
--- a/tb/kinghorn_rte_tb.sv
+++ b/tb/kinghorn_rte_tb.sv
@@ -1044,6 +1044,36 @@
     if (value > bound) fail($sformatf("LAG_MAX %0d us exceeds %0d us", value, bound));
   endtask
 
+  // LAG_MAX AGAINST THE MODEL
+  // The model keeps bounds on LAG_MAX (see rte_ref_model); the bench reports
+  // the lag it can bound from the ports with model.lag_seen, and each write
+  // that the core took with the lag bounds of its cycle.
+  task automatic lag_max_read(string where, output bit [31:0] value);
+    string text;
+    reg_read(REG_LAG_MAX, value);
+    text = model.lag_read(value);
+    if (text != "") fail($sformatf("%s: %s", where, text));
+  endtask
+
+  task automatic lag_max_check(string where);
+    bit [31:0] value;
+    lag_max_read(where, value);
+  endtask
+
+  task automatic lag_max_write(bit [31:0] data, int lag_lo, int lag_hi);
+    ahb.write_ok(REG_LAG_MAX, data);
+    model.lag_write(lag_lo, lag_hi);
+  endtask
+
+  // RELEASE
+  // LAG_MAX is checked as release 1.1 has it (cleared by a write), or as
+  // release 1.0 has it with +release=10.
+  function automatic bit built_for_release_1_1();
+    int release_arg;
+    if ($value$plusargs("release=%d", release_arg)) return release_arg == 11;
+    return 1;
+  endfunction
+
   // Once the walker has caught up, WALKER reads W, which trails now by the
   // ticks dropped so far. WALKER is read first, so the difference can exceed
   // the offset by the time between the reads.
@@ -1427,6 +1457,92 @@
     for (int i = 1; i < 7; i++) config_write(REG_TIME_INC + 12'(4 * i), saved[i]);
   endtask
 
+  // LAG_MAX WITH THE LAG FROZEN AT 0
+  // The time base is stopped and the walker has caught up, so no tick comes
+  // and the lag W - B is 0 in every cycle: each bound here is exact. The time
+  // base has run since the reset, and a tick leaves the lag at 1 for at least
+  // the cycle before the walker follows (B moves only once it differs from
+  // W), so LAG_MAX holds 1 or more before the first write. It must not change
+  // on reads, on writes that end with ERROR or on writes to any other
+  // register; in release 1.1 a write of any data, and a read as the very
+  // next access, then give 0.
+  task automatic lag_max_frozen();
+    bit [31:0] value;
+    bit [31:0] kept;
+    bit [127:0] word;
+    bit [63:0] bitmap;
+    bit        write[3];
+    bit [11:0] addr[3];
+    bit [31:0] wdata[3];
+    bit [31:0] rdata[];
+    bit        error[];
+    int        waits[];
+    bit [31:0] data_words[6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0020, 32'h0000_3FFF, 32'h0000_001F, 32'h8000_0001};
+
+    model.lag_seen(1, LAG_LIMIT);
+    lag_max_read("LAG_MAX with the time base stopped", kept);
+    model.lag_seen(0, 0);
+    for (int i = 0; i < 3; i++) lag_max_check("LAG_MAX read again (reads never change it)");
+
+    // writes that end with ERROR
+    expect_error(1'b1, REG_LAG_MAX, 3'd0, "byte write");
+    expect_error(1'b1, REG_LAG_MAX, 3'd1, "halfword write");
+    expect_error(1'b1, REG_LAG_MAX + 12'd1, 3'd2, "misaligned write");
+    expect_error(1'b1, REG_LAG_MAX + 12'd2, 3'd2, "misaligned write");
+    lag_max_check("LAG_MAX after writes to it that ended with ERROR");
+
+    // writes to every other register: configuration with its stored value,
+    // the read-only registers, and a debug read
+    for (int i = 0; i < 7; i++) ahb.write_ok(REG_TIME_INC + 12'(4 * i), cfg_read(model.cfg, REG_TIME_INC + 12'(4 * i)));
+    for (int i = 0; i < NUM_COUNTERS; i++) ahb.write_ok(REG_COUNTER0 + 12'(4 * i), 32'hFFFF_FFFF);
+    ahb.write_ok(REG_ID, 32'h0);
+    ahb.write_ok(REG_STATUS, 32'h0);
+    ahb.write_ok(REG_NOW, 32'h0);
+    ahb.write_ok(REG_WALKER, 32'h0);
+    for (int i = 0; i < 4; i++) ahb.write_ok(REG_DBG_STATE0 + 12'(4 * i), 32'h0);
+    for (int i = 0; i < 2; i++) ahb.write_ok(REG_DBG_BITMAP0 + 12'(4 * i), 32'h0);
+    debug_read(1235, word, bitmap);
+    lag_max_check("LAG_MAX after writes to the other registers");
+    check_counters("after writes next to LAG_MAX");
+
+    // the write, and the read as the next access: address phases back to
+    // back, so the read waits for the crossing to finish the write
+    write = '{1'b1, 1'b0, 1'b0};
+    addr = '{REG_LAG_MAX, REG_LAG_MAX, REG_LAG_MAX};
+    wdata = '{32'hFFFF_FFFF, 32'h0, 32'h0};
+    ahb.back_to_back(write, addr, wdata, rdata, error, waits);
+    if (error[0] || error[1] || error[2]) fail("LAG_MAX write and reads back to back answered ERROR");
+    model.lag_write(0, 0);
+    for (int n = 1; n < 3; n++) begin
+      string text = model.lag_read(rdata[n]);
+      if (text != "") fail($sformatf("LAG_MAX read %0d right after the write, back to back: %s", n, text));
+    end
+    note($sformatf("LAG_MAX %0d before the write, %0d right after it, with the lag frozen at 0", kept, rdata[1]));
+
+    // the written data are not used
+    foreach (data_words[i]) begin
+      lag_max_write(data_words[i], 0, 0);
+      lag_max_check($sformatf("LAG_MAX after writing 0x%08h", data_words[i]));
+    end
+    reg_read(REG_NOW, value);
+    if (value[13:0] != 14'(now_us)) fail($sformatf("NOW reads %0d after the LAG_MAX writes, send_time gives %0d", value, now_us % 16384));
+  endtask
+
+  // A write with the walker in step, then a tick after the write ended and
+  // before the read began, with the time base running again: the lag was 1
+  // at least in the tick's cycle, so LAG_MAX reads 1 or more, and no more
+  // than the lag bound of an idle engine.
+  task automatic lag_max_after_tick();
+    longint written_us;
+    wait_cycles(50);
+    lag_max_write(32'h0, 0, lag_bound_us);
+    written_us = now_us;
+    while (now_us == written_us) @(posedge core_clk);
+    wait_cycles(20);
+    model.lag_seen(1, lag_bound_us);
+    lag_max_check("LAG_MAX after a write and a tick");
+  endtask
+
   task automatic test_registers();
     bit [31:0] value;
     bit [31:0] first_read;
@@ -1514,7 +1630,9 @@
       fail($sformatf("WALKER reads %0d with the time base stopped at %0d", value, first_read));
     debug_read(1234, word, bitmap);
     if (word !== 0 || bitmap !== 0) fail("untouched conn 1234 reads nonzero with the time base stopped");
+    lag_max_frozen();
     config_write(REG_TIME_INC, TIME_INC_RESET * 2);
+    lag_max_after_tick();
 
     // read-only registers ignore writes
     ahb.write_ok(REG_ID, 32'h1234_5678);
@@ -1663,23 +1781,71 @@
     if (!error) fail("a core register read during the core reset answered OKAY");
     ahb.write(REG_INIT_CWND, 32'd3, error);
     if (!error) fail("a core register write during the core reset answered OKAY");
+    // A write to LAG_MAX ends with ERROR too and clears nothing; the reset
+    // has cleared the register anyway, so only the response shows here.
+    ahb.write(REG_LAG_MAX, 32'hFFFF_FFFF, error);
+    if (!error) fail("a LAG_MAX write during the core reset or sweep answered OKAY");
+  endtask
+
+  // LAG_MAX before a core reset must be above 0, for its clearing to show:
+  // the time base has run since the last restart, and each tick leaves a lag
+  // of 1 for a cycle at least.
+  task automatic lag_max_before_reset();
+    bit [31:0] value;
+    reg_read(REG_LAG_MAX, value);
+    note($sformatf("LAG_MAX %0d us before the core reset", value));
+    if (value == 0 || value > LAG_LIMIT) fail($sformatf("LAG_MAX reads %0d before the core reset, expected 1 to %0d", value, LAG_LIMIT));
   endtask
 
-  task automatic core_reset_case(int low_cycles, bit with_waiting_read, int post_open, int post_ack);
+  // After a core reset LAG_MAX is 0 (both releases). W and B start at 0 and
+  // the time base from 0, so until send_time reaches 8 units no tick has come
+  // and the lag was 0 in every cycle: the read must give 0 exactly, and it
+  // is made well before that tick (about 900 cycles after the release at the
+  // reset TIME_INC). After a tick, the lag bound of the quiet engine.
+  task automatic lag_max_after_reset();
+    bit [31:0] value;
+    string     text;
+    reg_read(REG_LAG_MAX, value);
+    if (now_us > 0) model.lag_seen(0, lag_bound_us);
+    else note($sformatf("LAG_MAX %0d after the core reset, before the first tick", value));
+    text = model.lag_read(value);
+    if (text != "") fail($sformatf("after the core reset (now %0d us): %s", now_us, text));
+  endtask
+
+  // waiting: 0 none, 1 a read of NOW waiting when the reset falls, 2 a
+  // write of LAG_MAX waiting when it falls, then a LAG_MAX write while the
+  // reset is still low.
+  task automatic core_reset_case(int low_cycles, int waiting, int post_open, int post_ack);
     bit [31:0] value;
     bit        error;
     int        waits;
     bit        aborted;
     bit        was_waiting;
     longint    release_cycle;
+    bit        with_waiting_read = waiting != 0;
+    lag_max_before_reset();
     if (with_waiting_read) begin
       fork
         begin
+          bit [11:0] waiting_addr = (waiting == 2) ? REG_LAG_MAX : REG_NOW;
           ahb.acquire();
-          ahb.begin_transfer(1'b0, REG_NOW, 32'h0, 3'd2, 3'd0);
-          ahb.finish_transfer(REG_NOW, value, error, waits, aborted);
+          ahb.begin_transfer(waiting == 2, waiting_addr, 32'h0000_0020, 3'd2, 3'd0);
+          ahb.finish_transfer(waiting_addr, value, error, waits, aborted);
+          if (waiting == 2) begin
+            // A write that the core took on one of the first two edges after
+            // the fall ends OKAY and the reset then undoes it; any later one
+            // ends with ERROR. LAG_MAX is 0 after the reset either way.
+            note($sformatf("a LAG_MAX write waiting when the core reset fell ended %s", error ? "ERROR" : "OKAY"));
+            if (!core_rst_n) begin
+              ahb.transfer(1'b1, REG_LAG_MAX, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
+              if (!error && !core_rst_n) fail("a LAG_MAX write while the core reset is low answered OKAY");
+            end else begin
+              fail("the core reset rose before the LAG_MAX write in reset could start");
+            end
+          end else if (!error) begin
+            fail("a read waiting when the core reset fell did not end with ERROR");
+          end
           ahb.release_bus();
-          if (!error) fail("a read waiting when the core reset fell did not end with ERROR");
         end
         begin
           @(posedge fab_clk);
@@ -1708,6 +1874,7 @@
     // first access after the reset
     ahb.write_ok(REG_RTO_MIN, 32'd1000);
     cfg_write(model.cfg, REG_RTO_MIN, 32'd1000);
+    lag_max_after_reset();
     reg_read(REG_RTO_MIN, value);
     if (value !== 32'd1000) fail($sformatf("RTO_MIN reads %0d after the first write following the reset", value));
     for (int i = 1; i < 7; i++) begin
@@ -1734,6 +1901,8 @@
     wait_cycles(5000);
     core_reset_case(2, 0, 702, 703);
     wait_cycles(3000);
+    core_reset_case(40, 2, 704, 705);
+    wait_cycles(3000);
     traffic_drain(60000);
   endtask
 
@@ -3536,6 +3705,130 @@
     check_conn(fresh_conn);
   endtask
 
+  // LAG_MAX AND A HELD WALKER
+  // Follows walker_hold, which left LAG_MAX at the limit of 32 us. The time
+  // base is stopped with the walker at rest, so B = W and W = now less an
+  // offset that NOW, WALKER, NOW reads give exactly. The fillers of
+  // walker_hold send a packet each and their ACKs fill the retransmit queue
+  // under rtx_ready low, which holds the walker (B stays), and the time base
+  // runs until the lag is about 12 us and is stopped again. No tick has been
+  // dropped below the limit, so the lag is then NOW - offset - WALKER exactly
+  // and stays so: each bound of (d), a write while the walker lags, is
+  // exact. With the time base running and the walker still held the lag
+  // rises by one a tick, and W moves with now, so a write or read between
+  // two NOW reads saw a lag between theirs (each less the offset and B, and
+  // at most 32): that bounds (a), a write while the lag rises past the stored
+  // value, within about 2 us, the four accesses' span at 16 times TIME_INC.
+  // Once the lag has stayed at the limit, W stops 32 ahead of B and every
+  // bound is exact again. Last, the walker is released and catches up.
+  task automatic lag_max_hold();
+    int        first_filler = 1310;
+    int        fillers = 24;
+    int        hold_lag = 12;
+    longint    offset;
+    longint    start_us;
+    longint    lag;
+    longint    lo;
+    longint    hi;
+    bit [31:0] value;
+    bit [31:0] walker;
+    bit [31:0] walker_rest;
+    bit [31:0] now_first;
+    bit [31:0] now_second;
+    string     text;
+
+    // the walker at rest and the time base stopped: LAG_MAX is still 32
+    config_write(REG_TIME_INC, 32'd0);
+    wait_cycles(600);
+    measure_exact_offset();
+    offset = w_offset_us;
+    reg_read(REG_WALKER, walker_rest);
+    model.lag_seen(LAG_LIMIT, LAG_LIMIT);
+    lag_max_check("LAG_MAX after the walker hold");
+    model.lag_seen(0, 0);
+    lag_max_check("LAG_MAX read again with the walker at rest");
+
+    // the walker held again
+    for (int i = 0; i < fillers; i++)
+      send_record(SEND_DATA, first_filler + i, model.conns[first_filler + i].una + 24'(model.conns[first_filler + i].next_off));
+    wait_quiet();
+    late_check = 0;
+    lag_bound_us = 200;
+    w_spread_us = 200;
+    rtx_hold_low = 1;
+    for (int i = 0; i < fillers; i++) ack_q.push_back(ack_all(first_filler + i, 20));
+    wait_cycles(400);
+    if (ack_q.size() == 0) fail("LAG_MAX hold: the retransmit queue never filled");
+    start_us = now_us;
+    config_write(REG_TIME_INC, TIME_INC_RESET * 16);
+    wait_until_us(start_us + hold_lag);
+    config_write(REG_TIME_INC, 32'd0);
+    wait_cycles(20);
+    reg_read(REG_WALKER, walker);
+    reg_read(REG_NOW, now_first);
+    lag = longint'(14'(now_first[13:0] - 14'(offset) - walker[13:0]));
+    note($sformatf("LAG_MAX hold: walker held at %0d, NOW %0d, lag %0d us with the time base stopped", walker, now_first, lag));
+    // The first tick lets B step to the next bucket, which the held walker
+    // then cannot empty.
+    if (14'(walker[13:0] - walker_rest[13:0]) > 14'd1)
+      fail($sformatf("LAG_MAX hold: the walker moved from %0d to %0d while held", walker_rest, walker));
+    if (lag < 4 || lag >= LAG_LIMIT) fail($sformatf("LAG_MAX hold: lag %0d us, expected about %0d", lag, hold_lag));
+    model.lag_seen(int'(lag), int'(lag));
+    lag_max_check("LAG_MAX with the walker held below the limit, before the write");
+
+    // (d) a write while the walker lags stores the current lag, though the
+    // stored value was larger; reads leave it; the written data are not used
+    lag_max_write(32'h0, int'(lag), int'(lag));
+    lag_max_check("LAG_MAX right after a write while the walker lags");
+    lag_max_check("LAG_MAX read again while the walker lags");
+    lag_max_write(32'hFFFF_FFFF, int'(lag), int'(lag));
+    lag_max_check("LAG_MAX after writing 0xFFFFFFFF while the walker lags");
+    lag_max_write(32'h0000_0001, int'(lag), int'(lag));
+    lag_max_check("LAG_MAX after writing 1 while the walker lags");
+
+    // (a) the lag rising past the stored value around the write: the time
+    // base runs again with the walker held
+    config_write(REG_TIME_INC, TIME_INC_RESET * 16);
+    for (int k = 0; k < 4; k++) begin
+      reg_read(REG_NOW, now_first);
+      ahb.write_ok(REG_LAG_MAX, 32'(k));
+      reg_read(REG_LAG_MAX, value);
+      reg_read(REG_NOW, now_second);
+      lo = longint'(14'(now_first[13:0] - 14'(offset) - walker[13:0]));
+      hi = longint'(14'(now_second[13:0] - 14'(offset) - walker[13:0]));
+      if (lo > LAG_LIMIT) lo = LAG_LIMIT;
+      if (hi > LAG_LIMIT) hi = LAG_LIMIT;
+      model.lag_write(int'(lo), int'(hi));
+      model.lag_seen(int'(lo), int'(hi));
+      text = model.lag_read(value);
+      note($sformatf("LAG_MAX hold: write and read with the lag rising from %0d to %0d us: %0d", lo, hi, value));
+      if (text != "") fail($sformatf("LAG_MAX right after a write while the lag rises: %s", text));
+      wait_us(2);
+    end
+
+    // the value rises again with the lag, to the limit and no further
+    wait_us(LAG_LIMIT + 2);
+    model.lag_seen(LAG_LIMIT, LAG_LIMIT);
+    lag_max_check("LAG_MAX with the walker held past the limit");
+    lag_max_write(32'h0, LAG_LIMIT, LAG_LIMIT);
+    lag_max_check("LAG_MAX right after a write at the limit");
+    reg_read(REG_WALKER, value);
+    if (value !== walker) fail($sformatf("LAG_MAX hold: the walker moved from %0d to %0d while held", walker, value));
+
+    // released: the walker catches up, and a write then stores a lag of
+    // the walker in step
+    rtx_hold_low = 0;
+    wait_quiet();
+    wait_us(5);
+    lag_bound_us = 2;
+    measure_wheel_offset(offset);
+    note($sformatf("LAG_MAX hold: W trails now by %0d us after the hold", offset));
+    lag_max_write(32'h0, 0, lag_bound_us);
+    model.lag_seen(0, lag_bound_us);
+    lag_max_check("LAG_MAX right after a write once the walker caught up");
+    late_check = 1;
+  endtask
+
   // RTO FALLING AFTER FILING
   // A connection starts with an RTO of 1,000 us, so its first packet sets a
   // deadline far ahead. A request and response exchange then brings rto_base
@@ -3677,6 +3970,7 @@
     floor_falls();
     timeouts_under_backpressure();
     walker_hold();
+    lag_max_hold();
     rto_falls();
     backoff_wrap();
   endtask
@@ -3743,6 +4037,7 @@
     prng = prng ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
     void'(rand32());
     model = new(CONNS);
+    model.release_1_1 = built_for_release_1_1();
     for (int conn = 0; conn < CONNS; conn++) begin
       last_send_accept[conn] = -1000;
       last_ack_accept[conn] = -1000;
@@ -3754,7 +4049,8 @@
       timeouts_seen[conn] = 0;
       failures_seen[conn] = 0;
     end
-    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
+    note($sformatf("test %s seed %0d core period %0.3f ns, release %s", test_name, seed, core_period,
+                   model.release_1_1 ? "1.1" : "1.0"));
     power_on();
     crossing_check_on = 1;
     -> tests_start;
--- a/tb/rte_ref_model.sv
+++ b/tb/rte_ref_model.sv
@@ -464,6 +464,19 @@
     // (B = W) and each start-queue filing in the microsecond of its event.
     bit      exact = 0;
 
+    // LAG_MAX
+    // The core samples the lag W - B in every cycle and LAG_MAX holds the
+    // largest sample since it last restarted: at the core reset in both
+    // releases and, in release 1.1, at each write to it that the core takes,
+    // from that write's own cycle on (the written data are not used). Reads
+    // and accesses that end with ERROR never change it. The bench cannot see
+    // the core cycles, so the model keeps bounds: lag_max_lo is a value that
+    // the register surely holds or exceeds, lag_max_hi one that it cannot
+    // exceed. The bench reports the lag it can bound from the ports.
+    bit      release_1_1 = 1;
+    int      lag_max_lo = 0;
+    int      lag_max_hi = 0;
+
     function new(int capacity_value);
       capacity = capacity_value;
       reset();
@@ -471,6 +484,8 @@
 
     function void reset();
       cfg = cfg_reset();
+      lag_max_lo = 0;
+      lag_max_hi = 0;
       foreach (counters[i]) counters[i] = 0;
       for (int i = 0; i < MAX_CONNS; i++) begin
         conns[i] = '{default: 0};
@@ -664,6 +679,40 @@
       return r;
     endfunction
 
+    // LAG_MAX BOUNDS
+    // Since the last report the lag reached reached_lo in some sampled cycle
+    // and never exceeded hi (both at most 32, the lag limit).
+    function void lag_seen(int reached_lo, int hi);
+      lag_max_lo = max_int(lag_max_lo, min_int(reached_lo, LAG_LIMIT_US));
+      lag_max_hi = max_int(lag_max_hi, min_int(hi, LAG_LIMIT_US));
+    endfunction
+
+    // A write to LAG_MAX that the core took, in a cycle whose lag lay in
+    // [lag_lo, lag_hi]. In release 1.1 it restarts the value from that lag,
+    // whatever the stored value was (a lag above it in the same cycle
+    // included); in 1.0 the write is ignored and its cycle is sampled as any.
+    function void lag_write(int lag_lo, int lag_hi);
+      if (release_1_1) begin
+        lag_max_lo = min_int(lag_lo, LAG_LIMIT_US);
+        lag_max_hi = min_int(lag_hi, LAG_LIMIT_US);
+      end else begin
+        lag_seen(lag_lo, lag_hi);
+      end
+    endfunction
+
+    // A read of LAG_MAX: the value must lie within the bounds, and it then
+    // pins them, since only a later sample can raise it and only a write
+    // or a reset can lower it. Returns the failure text, or "".
+    function string lag_read(bit [31:0] value);
+      string text = "";
+      if (value[31:14] != 0 || int'(value) < lag_max_lo || int'(value) > lag_max_hi)
+        text = $sformatf("LAG_MAX reads %0d, expected %0d to %0d (release %s)", value, lag_max_lo, lag_max_hi,
+                         release_1_1 ? "1.1" : "1.0");
+      lag_max_lo = int'(value[13:0]);
+      lag_max_hi = int'(value[13:0]);
+      return text;
+    endfunction
+
     // Latest time at which the next pop of the connection is due.
     function longint due_hi(int conn);
       return (floor_hi[conn] > due_us[conn]) ? floor_hi[conn] : due_us[conn];
