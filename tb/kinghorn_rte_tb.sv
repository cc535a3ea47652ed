`timescale 1ns/1ps
module kinghorn_rte_tb;
  import rte_ref_pkg::*;

  localparam int CONNS = 2048;           // capacity at the default NUM_BANKS
  localparam int BANKS = 8;
  localparam int SEPARATION = 48;        // cycles between a connection's send and ACK
  localparam int APPLY_CYCLES = 24;      // acceptance to application, unstalled
  localparam int CORE_RELEASE_EDGES = 4; // core_clk edges from core_rst_n rising to the end of reset
  localparam int FAB_RELEASE_EDGES = 4;  // fab_clk edges from fab_rst_n rising to the end of reset
  localparam int SWEEP_CYCLES = 256;
  localparam int LAG_LIMIT = 32;         // largest W - B; further ticks are dropped
  localparam longint WATCHDOG_CYCLES = 900000;

  // CLOCKS AND RESETS
  real  core_period = 1.12;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // DUT
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [127:0] ack_data = '0;
  logic         send_valid = 1'b0;
  logic         send_ready;
  logic [63:0]  send_data = '0;
  logic [23:0]  send_time;
  logic         rtx_valid;
  logic         rtx_ready = 1'b1;
  logic [63:0]  rtx_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [63:0]  cpl_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  kinghorn_rte dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .send_valid    (send_valid),
    .send_ready    (send_ready),
    .send_data     (send_data),
    .send_time     (send_time),
    .rtx_valid     (rtx_valid),
    .rtx_ready     (rtx_ready),
    .rtx_data      (rtx_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A single slave, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  rte_ahb_master ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // BENCH STATE
  // Each test runs in its own process, started by tests_start. With all tests
  // in one process the build inlined them into a single function, which took
  // over 20 minutes to compile.
  event    tests_start;
  rte_ref_model model;
  string   test_name = "workload";
  int      seed = 1;
  int      errors = 0;
  longint  cycle = 0;
  longint  abs_units = 0;
  bit [23:0] last_send_time = '0;
  longint  now_us = 0;
  int      lag_bound_us = 2;
  longint  w_offset_us = 0;      // now - W, from ticks dropped while the walker was held
  longint  w_spread_us = 1;      // how far W may lie below now - w_offset_us
  longint  watchdog_cycles = WATCHDOG_CYCLES;
  bit      late_check = 1;
  longint  ports_closed_until = 0;
  longint  core_release_cycle = 0;
  bit      in_core_reset = 1;
  bit      reset_port_fail_seen = 0;

  // PSEUDO-RANDOM NUMBERS
  bit [63:0] prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL t=%0t cycle=%0d us=%0d: %s", $time, cycle, now_us, text);
  endfunction

  function automatic void note(string text);
    $display("bench: %s", text);
  endfunction

  // CROSSING PAYLOAD
  // The address, write flag and write data of a request must hold from the
  // edge that raises it while it stands and, if a fabric reset drops it
  // first, until the core has acknowledged it, so the core never takes a
  // word that changes under it. A core reset ends the wait, since the core
  // then drops the access. Sampled just after each fab_clk edge. The check
  // names signals inside the engine, so only the bench's own file list
  // enables it.
  bit crossing_check_on = 0;

`ifdef INTERNAL_CHECKS
  bit [44:0] crossing_payload = '0;
  bit        crossing_held = 0;
  bit        crossing_raised = 0;
  bit        crossing_acked = 1;

  always @(posedge fab_clk) begin
    bit [44:0] payload;
    #0.1;
    payload = {dut.u_host.cross_addr, dut.u_host.cross_write, dut.u_host.cross_wdata};
    if (crossing_check_on && crossing_held && payload !== crossing_payload)
      fail($sformatf("crossing payload changed from addr 0x%03h write %b data 0x%08h to addr 0x%03h write %b data 0x%08h with req %b ack %b busy %b",
                     crossing_payload[44:33], crossing_payload[32], crossing_payload[31:0], payload[44:33], payload[32], payload[31:0],
                     dut.u_host.cross_req, dut.u_regs.cross_ack, dut.u_regs.cross_busy));
    if (dut.u_host.cross_req === 1'b1 && !crossing_raised) crossing_acked = 0;
    crossing_raised = dut.u_host.cross_req === 1'b1;
    crossing_held = crossing_raised || !crossing_acked;
    crossing_payload = payload;
  end

  // ack can be high for less than a fab_clk cycle, so it is watched on core_clk.
  always @(posedge core_clk) begin
    if (dut.u_regs.cross_ack === 1'b1 || !core_rst_n) crossing_acked = 1;
  end
`endif

  // W TRACKER
  // Polls WALKER while enabled, for tests in which the walker stalls for
  // longer than any lag bound. A timeout is early when the walker read after
  // it is still below the deadline.
  bit       w_tracker_on = 0;
  longint   w_last = -1;
  typedef struct {
    int     conn;
    longint cyc;
    longint need;
  } early_check_t;
  early_check_t early_checks[$];
  bit       hold[CONNS];

  // EXACT WHEEL TIME
  // The directed wheel cases keep the walker in step and have every event
  // applied, and every timer filed, in the microsecond in which it was
  // accepted. W is then now less the measured offset at each event and at
  // each pop, and the model places every timer to the bucket. Each timer
  // record is logged with the bucket it came from, for the walks to be
  // compared with the model as sets.
  bit wheel_exact = 0;
  bit walk_log = 0;

  typedef struct {
    longint bucket;
    int     conn;
    bit     failed;
  } walk_t;

  walk_t walks_seen[$];
  walk_t walks_expected[$];

  // BOUNDS OF THE WHEEL TIME
  // W follows now a tick at a time and never runs ahead of it. It falls behind
  // only by dropped ticks, which the tests that hold the walker allow for in
  // w_spread_us and measure afterwards into w_offset_us. At an event W lies
  // between those bounds and now plus the time the event may wait before it
  // applies. With the walker tracker on, the last WALKER read is a lower
  // bound, since B never passes W.
  function automatic longint apply_slack_us();
    longint units = (longint'(APPLY_CYCLES) * longint'(model.cfg.time_inc)) >> 32;
    return (units >> 3) + 1;
  endfunction

  function automatic longint w_lo();
    if (wheel_exact) return now_us - w_offset_us;
    if (w_tracker_on && w_last >= 0) return w_last;
    return now_us - w_offset_us - w_spread_us;
  endfunction

  function automatic longint w_hi();
    if (wheel_exact) return now_us - w_offset_us;
    return now_us - w_offset_us + 1 + apply_slack_us();
  endfunction

  function automatic longint now_hi();
    if (wheel_exact) return now_us;
    return now_us + 1 + apply_slack_us();
  endfunction

  // PORT DRIVERS
  bit [63:0]  send_q[$];
  bit [127:0] ack_q[$];
  bit         send_fire;
  bit         ack_fire;
  bit         rtx_fire;
  bit         cpl_fire;
  int         send_gap_percent = 0;
  int         ack_gap_percent = 0;
  int         rtx_ready_percent = 100;
  int         cpl_ready_percent = 100;
  bit         rtx_hold_low = 0;
  bit         cpl_hold_low = 0;
  bit         flush_ports = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Inputs change on the falling edge, half a cycle away from the edge that
  // samples them, so no ordering of processes at the rising edge matters.
  always @(negedge core_clk) begin
    bit holding;
    holding = send_valid && !send_fire;
    if (send_valid && send_fire) void'(send_q.pop_front());
    if (flush_ports) begin
      send_q.delete();
      send_valid <= 1'b0;
    end else if (!holding) begin
      if (send_q.size() > 0 && !chance(send_gap_percent)) begin
        send_valid <= 1'b1;
        send_data  <= send_q[0];
      end else begin
        send_valid <= 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin
    bit holding;
    holding = ack_valid && !ack_fire;
    if (ack_valid && ack_fire) void'(ack_q.pop_front());
    if (flush_ports) begin
      ack_q.delete();
      ack_valid <= 1'b0;
    end else if (!holding) begin
      if (ack_q.size() > 0 && !chance(ack_gap_percent)) begin
        ack_valid <= 1'b1;
        ack_data  <= ack_q[0];
      end else begin
        ack_valid <= 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin
    rtx_ready <= !rtx_hold_low && (rtx_ready_percent >= 100 || chance(rtx_ready_percent));
    cpl_ready <= !cpl_hold_low && (cpl_ready_percent >= 100 || chance(cpl_ready_percent));
  end

  // EXPECTED OUTPUTS
  typedef struct {
    bit [63:0] rec;
    longint    accept;
    longint    seq;
  } expect_t;

  expect_t exp_rtx[CONNS][$];
  expect_t exp_cpl[CONNS][$];

  // Every retransmit record taken, with now at its first presentation.
  typedef struct {
    bit [63:0] rec;
    longint    us;
  } seen_t;

  seen_t   rtx_seen[CONNS][$];
  int      pending_out = 0;
  longint  ack_seq = 0;
  longint  last_rtx_seq = -1;
  longint  last_cpl_seq = -1;

  // Captured traffic of connections whose order the test resolves itself.
  typedef struct {
    int         kind;       // 0 send, 1 ACK, 2 retransmit, 3 completion
    int         conn;
    bit [127:0] rec;
    bit [23:0]  t_acc;
    longint     cyc;
    longint     us;
  } capture_t;

  bit       manual[CONNS];
  capture_t captured[$];

  // PER-CONNECTION BENCH STATE
  longint   last_send_accept[CONNS];
  longint   last_ack_accept[CONNS];
  longint   last_send_us[CONNS];
  int       ack_out_pending[CONNS];
  bit [23:0] data_stamp[CONNS];
  longint   deadline_nominal[CONNS];
  bit       deadline_known[CONNS];
  bit       missing_reported[CONNS];
  int       timeouts_seen[CONNS];
  int       failures_seen[CONNS];

  // STATISTICS
  longint   sends_accepted = 0;
  longint   acks_accepted = 0;
  longint   window_start = -1;
  longint   window_end = -1;
  longint   window_sends = 0;
  longint   window_acks = 0;
  int       ack_rtx_max = -1;
  int       ack_rtx_count = 0;
  longint   late_max_us = -1000;
  longint   late_vs_due_max = -1000;
  longint   last_ack_accept_any = -100;
  int       last_ack_bank = -1;
  int       last_ack_conn = -1;
  longint   ack_take_estimate = -100;
  bit       ack_contended = 0;
  longint   last_unready = -100;
  longint   last_timer_record = -100;
  int       timeout_records = 0;
  int       placed_pops = 0;       // timer records checked against the walk of their bucket
  int       stranded_pops = 0;     // of those, records whose walk lay beyond the deadline
  int       failure_records = 0;
  int       fast_records = 0;

  // Timeouts of the calibration group of the R4 test.
  longint   r4_origin = 0;
  longint   r4_fire[6];

  // MONITOR
  // Samples every port a quarter cycle before the edge that transfers, when
  // the bench's inputs and the engine's outputs are both settled.
  bit        rtx_waiting = 0;
  bit        cpl_waiting = 0;
  bit [63:0] rtx_last = '0;
  bit [63:0] cpl_last = '0;
  longint    rtx_first = 0;
  longint    cpl_first = 0;
  longint    rtx_first_us = 0;
  longint    cpl_first_us = 0;
  longint    rtx_empty_us = 0;       // now when rtx_valid was last low
  longint    rtx_pop_lo_us = 0;      // earliest now at which the presented record was made

  event sample;

  always @(negedge core_clk) begin
    #(core_period / 4.0);
    ->sample;
  end

  always @(sample) begin
    // The time base restarts with the core, so the bench's count follows it.
    if (core_rst_n) abs_units += longint'(24'(send_time - last_send_time));
    else if (!$isunknown(send_time)) abs_units = longint'(send_time);
    last_send_time = send_time;
    now_us = abs_units >> 3;

    if (!core_rst_n || cycle < ports_closed_until) begin
      if (send_ready === 1'b1 || ack_ready === 1'b1 || rtx_valid === 1'b1 || cpl_valid === 1'b1) begin
        if (!reset_port_fail_seen)
          fail($sformatf("port open during reset or sweep: send_ready %b ack_ready %b rtx_valid %b cpl_valid %b",
                         send_ready, ack_ready, rtx_valid, cpl_valid));
        reset_port_fail_seen = 1;
      end
      send_fire = 0;
      ack_fire = 0;
      rtx_fire = 0;
      cpl_fire = 0;
      rtx_waiting = 0;
      cpl_waiting = 0;
    end else begin
      if ($isunknown({send_ready, ack_ready, rtx_valid, cpl_valid}))
        fail("unknown value on a ready or valid output");
      send_fire = send_valid && send_ready;
      ack_fire  = ack_valid && ack_ready;
      rtx_fire  = rtx_valid && rtx_ready;
      cpl_fire  = cpl_valid && cpl_ready;
      if (!rtx_ready || !cpl_ready) last_unready = cycle;

      // A record made by a timer pop reaches the port at most APPLY_CYCLES
      // after the queue ahead of it was last empty.
      if (rtx_valid) begin
        if (!rtx_waiting) begin
          rtx_first = cycle;
          rtx_first_us = now_us;
          rtx_pop_lo_us = rtx_empty_us - apply_slack_us();
        end else if (rtx_data !== rtx_last) fail("rtx_data changed while rtx_valid waited for rtx_ready");
      end else begin
        if (rtx_waiting) fail("rtx_valid fell before the transfer");
        rtx_empty_us = now_us;
      end
      if (cpl_valid) begin
        if (!cpl_waiting) begin
          cpl_first = cycle;
          cpl_first_us = now_us;
        end else if (cpl_data !== cpl_last) fail("cpl_data changed while cpl_valid waited for cpl_ready");
      end else if (cpl_waiting) fail("cpl_valid fell before the transfer");
      rtx_waiting = rtx_valid && !rtx_ready;
      cpl_waiting = cpl_valid && !cpl_ready;
      rtx_last = rtx_data;
      cpl_last = cpl_data;

      if (send_fire) on_send(send_data);
      if (ack_fire) on_ack(ack_data, send_time);
      if (rtx_fire) on_rtx(rtx_data, rtx_first);
      if (cpl_fire) on_cpl(cpl_data, cpl_first);
      if (rtx_fire) begin
        rtx_seen[int'(rtx_data[58:48])].push_back('{rtx_data, rtx_first_us});
      end
      if (late_check && cycle % 256 == 0) scan_missing_timeouts();
    end
  end

  // INPUT EVENTS
  function automatic void on_send(bit [63:0] rec);
    int conn = int'(rec[58:48]);
    result_t r;
    sends_accepted++;
    if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) window_sends++;
    last_send_accept[conn] = cycle;
    last_send_us[conn] = now_us;
    if (rec[63:62] == SEND_DATA) data_stamp[conn] = send_time;
    if (manual[conn]) begin
      captured.push_back('{0, conn, {64'h0, rec}, send_time, cycle, now_us});
      return;
    end
    r = model.send(rec, w_lo(), w_hi(), now_us, now_hi());
    if (r.set_deadline) begin
      deadline_nominal[conn] = now_us + r.rto_us;
      deadline_known[conn] = 1;
      missing_reported[conn] = 0;
    end
    traffic_on_send(conn, rec, r);
  endfunction

  function automatic void on_ack(bit [127:0] rec, bit [23:0] t_acc);
    int conn = int'(rec[58:48]);
    int bank = conn % BANKS;
    result_t r;
    acks_accepted++;
    if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) window_acks++;
    last_ack_accept[conn] = cycle;
    if (manual[conn]) begin
      captured.push_back('{1, conn, rec, t_acc, cycle, now_us});
      last_ack_accept_any = cycle;
      last_ack_bank = bank;
      return;
    end
    r = model.ack(rec, t_acc, w_lo(), w_hi(), now_us, now_hi());
    if (r.set_deadline) begin
      deadline_nominal[conn] = now_us + r.rto_us;
      deadline_known[conn] = 1;
      missing_reported[conn] = 0;
    end
    ack_seq++;
    // Earliest cycle at which the intake can take this ACK: one frame after
    // the ACK ahead, two after it when that one is of another connection in
    // the same bank. An ACK held back by more than the two cycles to its own
    // slot is not counted in the latency figure.
    begin
      longint after_previous = ack_take_estimate + ((bank == last_ack_bank && conn != last_ack_conn) ? 6 : 3);
      ack_contended = after_previous > cycle + 3;
      ack_take_estimate = (after_previous > cycle + 1) ? after_previous : cycle + 1;
    end
    last_ack_conn = conn;
    if (r.has_rtx) begin
      longint accept = ack_contended ? -1 : cycle;
      exp_rtx[conn].push_back('{r.rtx, accept, ack_seq});
      pending_out++;
    end
    if (r.has_cpl) begin
      exp_cpl[conn].push_back('{r.cpl, cycle, ack_seq});
      pending_out++;
      ack_out_pending[conn]++;
    end
    last_ack_accept_any = cycle;
    last_ack_bank = bank;
    traffic_on_ack(conn, rec, r);
  endfunction

  // OUTPUT EVENTS
  // A timeout comes no earlier than the RTO less one bucket after the event
  // that set its deadline, judged at the record's first presentation. Where
  // the model follows the timer, W at the pop must also have reached the
  // later of the deadline and the walk of the timer's bucket, and in the
  // exact cases it must be that walk.
  function automatic void check_timer_pop(int conn, string what, bit failed, longint shown_us);
    longint lateness;
    longint fire_lo;
    longint fire_hi;
    longint shown_w = shown_us - w_offset_us;
    bit     placed;
    if (!model.may_time_out(conn)) begin
      fail($sformatf("%s of conn %0d, which is closed or has nothing outstanding (%s)",
                     what, conn, conn_text(model.conns[conn])));
      return;
    end
    if (exp_rtx[conn].size() > 0 || exp_cpl[conn].size() > 0)
      fail($sformatf("%s of conn %0d overtook the outputs of an earlier ACK", what, conn));
    if (shown_us < model.early_us[conn])
      fail($sformatf("%s of conn %0d at %0d us, before its deadline (earliest %0d us)",
                     what, conn, shown_us, model.early_us[conn]));
    placed = model.fire_range(conn, fire_lo, fire_hi);
    if (placed) placed_pops++;
    if (placed && model.walk_lo[conn] > model.deadline_hi[conn]) stranded_pops++;
    if (placed && shown_w < fire_lo)
      fail($sformatf("%s of conn %0d at W %0d, before the walk of its bucket or its deadline (W %0d at the earliest)",
                     what, conn, shown_w, fire_lo));
    if (wheel_exact && !(placed && fire_lo == fire_hi))
      fail($sformatf("%s of conn %0d at W %0d, for which the model has no exact walk (place %0d, W %0d to %0d)",
                     what, conn, shown_w, model.place[conn], fire_lo, fire_hi));
    else if (wheel_exact && shown_w != fire_lo)
      fail($sformatf("%s of conn %0d at the walk of bucket %0d, expected %0d", what, conn, shown_w, fire_lo));
    if (walk_log) walks_seen.push_back('{shown_w, conn, failed});
    if (w_tracker_on) early_checks.push_back('{conn, cycle, model.deadline_lo[conn]});
    if (late_check && now_us > model.due_hi(conn) + lag_bound_us + 2)
      fail($sformatf("%s of conn %0d at %0d us, later than its bound %0d us",
                     what, conn, now_us, model.due_hi(conn) + lag_bound_us + 2));
    lateness = now_us - deadline_nominal[conn];
    if (lateness > late_max_us) late_max_us = lateness;
    if (now_us - model.due_hi(conn) > late_vs_due_max) late_vs_due_max = now_us - model.due_hi(conn);
  endfunction

  function automatic void on_rtx(bit [63:0] rec, longint first);
    int conn = int'(rec[58:48]);
    expect_t e;
    result_t r;
    if (manual[conn]) begin
      captured.push_back('{2, conn, {64'h0, rec}, 24'h0, first, now_us});
      if (rec[63:62] == RTX_TYPE_TIMEOUT) last_timer_record = cycle;
      return;
    end
    // A timeout is applied to the model when its record is seen. The tests
    // keep a connection's other events away from the time its pop may come,
    // or make them change nothing, so the order is fixed.
    if (rec[63:62] == RTX_TYPE_TIMEOUT) begin
      if (conn >= 400 && conn < 406) r4_fire[conn - 400] = first;
      timeout_records++;
      timeouts_seen[conn]++;
      last_timer_record = cycle;
      check_timer_pop(conn, "timeout retransmit", 0, rtx_first_us);
      if (!model.may_time_out(conn)) return;
      if (wheel_exact) r = model.timeout(conn, rtx_first_us - w_offset_us, rtx_first_us - w_offset_us, rtx_first_us, rtx_first_us);
      else r = model.timeout(conn, rtx_pop_lo_us - w_offset_us - w_spread_us, now_us - w_offset_us + 1, rtx_pop_lo_us, now_us + 1);
      deadline_nominal[conn] = now_us + r.rto_us;
      missing_reported[conn] = 0;
      if (!r.has_rtx) fail($sformatf("conn %0d: expected a failure completion, saw %s", conn, rtx_text(rec)));
      else if (r.rtx !== rec) fail($sformatf("timeout record %s, expected %s", rtx_text(rec), rtx_text(r.rtx)));
      else if (int'(rec[38:32]) + model.conns[conn].next_off > 64) fail("credit lets a PSN beyond una + 63 through");
      traffic_on_rtx(conn, rec);
      return;
    end
    if (rec[63:62] == RTX_TYPE_FAST) fast_records++;
    if (exp_rtx[conn].size() == 0) begin
      fail($sformatf("unexpected %s", rtx_text(rec)));
      return;
    end
    e = exp_rtx[conn].pop_front();
    pending_out--;
    if (e.rec !== rec) fail($sformatf("%s, expected %s", rtx_text(rec), rtx_text(e.rec)));
    if (e.seq < last_rtx_seq) fail($sformatf("%s presented out of ACK order", rtx_text(rec)));
    last_rtx_seq = e.seq;
    if (int'(rec[38:32]) > 64) fail("credit above 64");
    // An output queue that was held is still draining for up to 16 cycles
    // after its ready rises, so an ACK accepted then is not uncontended.
    if (e.accept >= 0 && last_unready + 32 < e.accept && last_timer_record < e.accept) begin
      int latency = int'(first - (e.accept + 1));
      if (latency > ack_rtx_max) ack_rtx_max = latency;
      if (latency > 10) fail($sformatf("%s presented %0d cycles after its uncontended ACK", rtx_text(rec), latency));
      ack_rtx_count++;
    end
    traffic_on_rtx(conn, rec);
  endfunction

  function automatic void on_cpl(bit [63:0] rec, longint first);
    int conn = int'(rec[58:48]);
    expect_t e;
    result_t r;
    if (manual[conn]) begin
      captured.push_back('{3, conn, {64'h0, rec}, 24'h0, first, now_us});
      return;
    end
    if (rec[63:62] == CPL_TYPE_FAILED) begin
      failure_records++;
      failures_seen[conn]++;
      last_timer_record = cycle;
      check_timer_pop(conn, "failure completion", 1, cpl_first_us);
      if (!model.may_time_out(conn)) return;
      r = model.timeout(conn, w_lo(), w_hi(), now_us, now_hi());
      if (!r.has_cpl) fail($sformatf("conn %0d: expected a timeout retransmit, saw %s", conn, cpl_text(rec)));
      else if (r.cpl !== rec) fail($sformatf("%s, expected %s", cpl_text(rec), cpl_text(r.cpl)));
      traffic_on_fail(conn);
      return;
    end
    if (exp_cpl[conn].size() == 0) begin
      fail($sformatf("unexpected %s", cpl_text(rec)));
      return;
    end
    e = exp_cpl[conn].pop_front();
    pending_out--;
    ack_out_pending[conn]--;
    if (e.rec !== rec) fail($sformatf("%s, expected %s", cpl_text(rec), cpl_text(e.rec)));
    if (e.seq < last_cpl_seq) fail($sformatf("%s presented out of ACK order", cpl_text(rec)));
    last_cpl_seq = e.seq;
  endfunction

  // MISSING TIMEOUTS
  function automatic void scan_missing_timeouts();
    for (int conn = 0; conn < CONNS; conn++) begin
      if (manual[conn] || missing_reported[conn] || !model.may_time_out(conn)) continue;
      if (now_us > model.due_hi(conn) + lag_bound_us + 3) begin
        fail($sformatf("conn %0d: no timeout by %0d us (due by %0d us, lag bound %0d)",
                       conn, now_us, model.due_hi(conn), lag_bound_us));
        missing_reported[conn] = 1;
      end
    end
  endfunction

  // CLOSED-LOOP TRAFFIC
  // A scheduler and a peer for each member connection. A send and an ACK of
  // one connection are kept SEPARATION cycles apart, so the engine applies
  // them in acceptance order. In strict mode the ACKs always advance, and a
  // send waits for the completions of earlier ACKs, which keeps the order even
  // when ACKs stall behind full output queues.
  bit        traffic_on = 0;
  bit        traffic_strict = 0;
  bit        traffic_flush = 0;
  int        traffic_members[$];
  bit        member[CONNS];
  int        loss_percent = 5;
  int        close_percent = 1;
  int        illegal_percent = 2;
  int        ignore_credit_percent = 3;
  int        ack_delay_min = 20;
  int        ack_delay_max = 400;
  int        dup_ack_percent = 30;
  int        new_data_percent = 100;
  bit [23:0] peer_cum[CONNS];
  bit [127:0] peer_received[CONNS];
  bit [23:0] peer_echo[CONNS];
  longint    peer_due[CONNS];
  bit        peer_active[CONNS];
  bit [7:0]  sched_limit[CONNS];
  bit [23:0] resend_q[CONNS][$];
  int        send_pending_conn = -1;
  int        ack_pending_conn = -1;
  int        member_cursor = 0;

  function automatic void peer_reset(int conn, bit [23:0] psn);
    peer_cum[conn] = psn;
    peer_received[conn] = '0;
    peer_due[conn] = -1;
    peer_active[conn] = 1;
    sched_limit[conn] = psn[7:0] + 8'(model.cfg.init_cwnd);
    resend_q[conn].delete();
  endfunction

  function automatic void traffic_on_send(int conn, bit [63:0] rec, result_t r);
    bit [23:0] psn = rec[23:0];
    bit [23:0] distance;
    if (conn == send_pending_conn) send_pending_conn = -1;
    if (!member[conn]) return;
    case (rec[63:62])
      SEND_OPEN:  if (r.applied) peer_reset(conn, psn);
      SEND_CLOSE: begin
        peer_active[conn] = 0;
        peer_due[conn] = -1;
        resend_q[conn].delete();
      end
      SEND_DATA: begin
        if (!r.applied || !peer_active[conn]) return;
        distance = psn - peer_cum[conn];
        if (distance >= 24'h80_0000 && peer_due[conn] < 0) peer_due[conn] = cycle + rand_range(ack_delay_min, ack_delay_max);
        if (distance >= 24'd128) return;
        if (!traffic_flush && chance(loss_percent)) return;
        peer_received[conn][distance] = 1'b1;
        peer_echo[conn] = send_time;
        while (peer_received[conn][0]) begin
          peer_received[conn] = peer_received[conn] >> 1;
          peer_cum[conn] = peer_cum[conn] + 1;
        end
        if (peer_due[conn] < 0) peer_due[conn] = cycle + rand_range(ack_delay_min, ack_delay_max);
      end
      default: ;
    endcase
  endfunction

  function automatic void traffic_on_ack(int conn, bit [127:0] rec, result_t r);
    if (conn == ack_pending_conn) ack_pending_conn = -1;
  endfunction

  function automatic void traffic_on_rtx(int conn, bit [63:0] rec);
    if (!member[conn]) return;
    sched_limit[conn] = rec[47:40];
    if (rec[63:62] == RTX_TYPE_FAST || rec[63:62] == RTX_TYPE_TIMEOUT) resend_q[conn].push_back(rec[23:0]);
  endfunction

  function automatic void traffic_on_fail(int conn);
    if (!member[conn]) return;
    peer_active[conn] = 0;
    peer_due[conn] = -1;
    resend_q[conn].delete();
  endfunction

  function automatic bit send_allowed(int conn);
    if (manual[conn] || hold[conn] || conn == ack_pending_conn) return 0;
    if (cycle - last_ack_accept[conn] < SEPARATION) return 0;
    if (traffic_strict && ack_out_pending[conn] > 0) return 0;
    return 1;
  endfunction

  function automatic bit ack_allowed(int conn);
    if (manual[conn] || hold[conn] || conn == send_pending_conn) return 0;
    if (cycle - last_send_accept[conn] < SEPARATION) return 0;
    return 1;
  endfunction

  // A new PSN may be sent while its low 8 bits come before the limit.
  function automatic bit before_limit(bit [23:0] psn, bit [7:0] limit);
    bit [7:0] room = limit - psn[7:0];
    return room != 0 && room <= 8'd128;
  endfunction

  function automatic bit [63:0] choose_send(int conn, output bit ok);
    conn_t     c = model.conns[conn];
    bit [23:0] psn;
    int        pick;
    ok = 1;
    if (!c.open) begin
      if (traffic_flush) begin
        ok = 0;
        return '0;
      end
      if (chance(5)) return make_send(SEND_DATA, conn, c.una);
      return make_send(SEND_OPEN, conn, 24'(rand32()));
    end
    while (resend_q[conn].size() > 0) begin
      psn = resend_q[conn].pop_front();
      if (24'(psn - c.una) < 24'(c.next_off)) return make_send(SEND_DATA, conn, psn);
    end
    if (traffic_flush) begin
      if (c.bitmap == 0) begin
        ok = 0;
        return '0;
      end
      pick = rand_range(0, 63);
      for (int i = 0; i < 64; i++) begin
        if (c.bitmap[(pick + i) % 64]) return make_send(SEND_DATA, conn, c.una + 24'((pick + i) % 64));
      end
    end
    if (chance(close_percent)) return make_send(SEND_CLOSE, conn, 24'(rand32()));
    if (chance(illegal_percent)) begin
      case (rand_range(0, 3))
        0: return make_send(2'd3, conn, c.una);
        1: return make_send(SEND_DATA, conn, c.una + 24'(c.next_off) + 24'(rand_range(1, 10)));
        2: return make_send(SEND_DATA, conn, c.una + 24'(rand_range(64, 200)));
        default: return make_send(SEND_DATA, conn, c.una - 24'(rand_range(1, 100)));
      endcase
    end
    psn = c.una + 24'(c.next_off);
    if (c.next_off < 64 && chance(new_data_percent) &&
        (before_limit(psn, sched_limit[conn]) || chance(ignore_credit_percent)))
      return make_send(SEND_DATA, conn, psn);
    if (c.next_off > 0 && chance(20)) return make_send(SEND_DATA, conn, c.una + 24'(rand_range(0, c.next_off - 1)));
    ok = 0;
    return '0;
  endfunction

  function automatic bit [127:0] make_peer_ack(int conn);
    bit [63:0] sack = peer_received[conn][64:1];
    return make_ack(conn, peer_cum[conn], sack, peer_echo[conn]);
  endfunction

  // Generators, one record at a time for each source.
  always @(posedge core_clk) begin
    int conn;
    int count;
    bit ok;
    bit [63:0] rec;
    bit [127:0] arec;
    bit [23:0] adv;
    if (traffic_on && !in_core_reset && traffic_members.size() > 0) begin
      if (send_q.size() == 0 && !send_valid) begin
        count = traffic_members.size();
        for (int tries = 0; tries < 4; tries++) begin
          conn = traffic_members[rand_range(0, count - 1)];
          if (!send_allowed(conn)) continue;
          rec = choose_send(conn, ok);
          if (!ok) continue;
          send_q.push_back(rec);
          send_pending_conn = conn;
          break;
        end
      end
      if (ack_q.size() == 0 && !ack_valid) begin
        count = traffic_members.size();
        for (int i = 0; i < count; i++) begin
          member_cursor = (member_cursor + 1) % count;
          conn = traffic_members[member_cursor];
          if (peer_due[conn] < 0 || peer_due[conn] > cycle || !peer_active[conn]) continue;
          if (!ack_allowed(conn)) continue;
          adv = peer_cum[conn] - model.conns[conn].una;
          if ((traffic_strict || traffic_flush || !chance(dup_ack_percent)) && adv == 0) begin
            peer_due[conn] = -1;
            continue;
          end
          arec = make_peer_ack(conn);
          if (!traffic_strict && !traffic_flush && chance(illegal_percent))
            arec[23:0] = model.conns[conn].una + 24'(model.conns[conn].next_off) + 24'(rand_range(1, 5));
          ack_q.push_back(arec);
          ack_pending_conn = conn;
          peer_due[conn] = -1;
          break;
        end
      end
    end
  end

  function automatic void traffic_join(int conn);
    if (member[conn]) return;
    member[conn] = 1;
    traffic_members.push_back(conn);
    peer_active[conn] = 0;
    peer_due[conn] = -1;
  endfunction

  function automatic void traffic_clear();
    foreach (traffic_members[i]) member[traffic_members[i]] = 0;
    traffic_members.delete();
  endfunction

  // Resends every outstanding packet without loss until all are acknowledged.
  task automatic traffic_drain(longint limit_cycles);
    longint start = cycle;
    bit busy;
    traffic_flush = 1;
    forever begin
      busy = (pending_out > 0) || send_q.size() > 0 || ack_q.size() > 0 || send_valid || ack_valid;
      foreach (traffic_members[i]) begin
        int conn = traffic_members[i];
        if (model.conns[conn].open && model.conns[conn].bitmap != 0) busy = 1;
        if (peer_due[conn] >= 0) busy = 1;
      end
      if (!busy) break;
      if (cycle - start > limit_cycles) begin
        fail("traffic did not drain");
        foreach (traffic_members[i]) begin
          int conn = traffic_members[i];
          if ((model.conns[conn].open && model.conns[conn].bitmap != 0) || peer_due[conn] >= 0)
            note($sformatf("conn %0d: %s; peer cum %0d due %0d active %0d received %h", conn, conn_text(model.conns[conn]),
                           peer_cum[conn], peer_due[conn], peer_active[conn], peer_received[conn]));
        end
        break;
      end
      repeat (16) @(posedge core_clk);
    end
    traffic_on = 0;
    traffic_flush = 0;
    wait_quiet(200000);
  endtask

  // STIMULUS HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_us(longint us);
    longint target = now_us + us;
    while (now_us < target) @(posedge core_clk);
  endtask

  task automatic wait_until_us(longint target);
    while (now_us < target) @(posedge core_clk);
  endtask

  task automatic wait_inputs();
    while (send_q.size() > 0 || ack_q.size() > 0 || send_valid || ack_valid) @(posedge core_clk);
  endtask

  task automatic wait_sends();
    while (send_q.size() > 0 || send_valid) @(posedge core_clk);
  endtask

  // Waits until every input is taken and every predicted output is seen.
  task automatic wait_quiet(longint limit_cycles = 20000);
    longint start = cycle;
    while (send_q.size() > 0 || ack_q.size() > 0 || send_valid || ack_valid || pending_out > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("outputs still pending after %0d cycles: %0d records", limit_cycles, pending_out));
        report_pending();
        return;
      end
    end
    wait_cycles(40);
  endtask

  function automatic void report_pending();
    int shown = 0;
    for (int conn = 0; conn < CONNS && shown < 8; conn++) begin
      if (exp_rtx[conn].size() > 0) begin
        note($sformatf("still expected: %s", rtx_text(exp_rtx[conn][0].rec)));
        shown++;
      end
      if (exp_cpl[conn].size() > 0) begin
        note($sformatf("still expected: %s", cpl_text(exp_cpl[conn][0].rec)));
        shown++;
      end
    end
  endfunction

  task automatic send_record(bit [1:0] kind, int conn, bit [23:0] psn);
    send_q.push_back(make_send(kind, conn, psn));
  endtask

  task automatic send_now(bit [1:0] kind, int conn, bit [23:0] psn);
    send_record(kind, conn, psn);
    wait_inputs();
  endtask

  // ACK with an echo that gives the stated RTT sample.
  task automatic ack_record(int conn, bit [23:0] cum, bit [63:0] sack, int rtt_units);
    ack_q.push_back(make_ack(conn, cum, sack, send_time - 24'(rtt_units)));
  endtask

  task automatic ack_now(int conn, bit [23:0] cum, bit [63:0] sack, int rtt_units);
    ack_record(conn, cum, sack, rtt_units);
    wait_inputs();
  endtask

  // REGISTER HELPERS
  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    ahb.read_ok(addr, value);
  endtask

  task automatic config_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] back;
    ahb.write_ok(addr, value);
    model.write_config(addr, value, w_lo(), w_hi(), now_us, lag_bound_us);
    ahb.read_ok(addr, back);
    if (back !== cfg_read(model.cfg, addr))
      fail($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h, expected 0x%08h",
                     addr, back, value, cfg_read(model.cfg, addr)));
  endtask

  // With traffic running, a counter read must lie between the model's counts
  // before and after the access.
  // The low bound is the model's count from at least 48 cycles earlier,
  // because the engine counts an event when it applies it.
  bit [31:0] counter_history[4][NUM_COUNTERS];

  always @(sample) begin
    if (cycle % 16 == 0) begin
      for (int h = 3; h > 0; h--) counter_history[h] = counter_history[h - 1];
      foreach (model.counters[i]) counter_history[0][i] = model.counters[i];
    end
  end

  task automatic check_counters(string where);
    bit [31:0] value;
    bit [31:0] low;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      low = (counter_history[3][i] < model.counters[i]) ? counter_history[3][i] : model.counters[i];
      reg_read(REG_COUNTER0 + 12'(4 * i), value);
      if (value < low || value > model.counters[i])
        fail($sformatf("%s: counter 0x%03h reads %0d, expected %0d to %0d", where, REG_COUNTER0 + 12'(4 * i),
                       value, low, model.counters[i]));
    end
  endtask

  task automatic check_lag(int bound);
    bit [31:0] value;
    reg_read(REG_LAG_MAX, value);
    note($sformatf("LAG_MAX %0d us", value));
    if (value > bound) fail($sformatf("LAG_MAX %0d us exceeds %0d us", value, bound));
  endtask

  // Once the walker has caught up, WALKER reads W, which trails now by the
  // ticks dropped so far. WALKER is read first, so the difference can exceed
  // the offset by the time between the reads.
  task automatic measure_wheel_offset(output longint offset);
    bit [31:0] walker;
    bit [31:0] now_reg;
    reg_read(REG_WALKER, walker);
    reg_read(REG_NOW, now_reg);
    offset = longint'(14'(now_reg[13:0] - walker[13:0]));
    w_offset_us = (offset > 0) ? offset - 1 : 0;
    w_spread_us = 2;
  endtask

  task automatic debug_read(int conn, output bit [127:0] word, output bit [63:0] bitmap);
    bit [31:0] value;
    int polls = 0;
    ahb.write_ok(REG_DBG_CONN, 32'(conn));
    do begin
      reg_read(REG_DBG_CONN, value);
      polls++;
    end while (value[31] && polls < 100);
    if (value[31]) fail($sformatf("debug read of conn %0d stays busy", conn));
    if (value[10:0] != 11'(conn)) fail($sformatf("DBG_CONN reads id %0d, expected %0d", value[10:0], conn));
    if (value[30] != (conn >= model.capacity)) fail($sformatf("DBG_CONN bit 30 is %0d for conn %0d", value[30], conn));
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_DBG_STATE0 + 12'(4 * i), value);
      word[32 * i +: 32] = value;
    end
    for (int i = 0; i < 2; i++) begin
      reg_read(REG_DBG_BITMAP0 + 12'(4 * i), value);
      bitmap[32 * i +: 32] = value;
    end
  endtask

  // Debug read of a quiet connection, compared with the model.
  task automatic check_conn(int conn);
    bit [127:0] word;
    bit [63:0]  bitmap;
    string      diff;
    longint     low;
    longint     span;
    bit [13:0]  offset;
    debug_read(conn, word, bitmap);
    diff = compare_state(model.conns[conn], word, bitmap);
    if (deadline_known[conn]) begin
      low = model.deadline_lo[conn];
      span = model.deadline_hi[conn] - low;
      offset = 14'(word[77:64] - 14'(low));
      if (offset > span)
        diff = {diff, $sformatf(" deadline %0d outside %0d..%0d", word[77:64], low % 16384, model.deadline_hi[conn] % 16384)};
    end
    if (diff != "") fail($sformatf("debug read of conn %0d:%s", conn, diff));
  endtask

  function automatic void clear_expectations();
    for (int conn = 0; conn < CONNS; conn++) begin
      exp_rtx[conn].delete();
      exp_cpl[conn].delete();
      ack_out_pending[conn] = 0;
      deadline_known[conn] = 0;
      missing_reported[conn] = 0;
    end
    pending_out = 0;
    last_rtx_seq = -1;
    last_cpl_seq = -1;
  endfunction

  // RESETS
  // Asserts core_rst_n in mid cycle and releases it on an edge.
  task automatic core_reset(int low_cycles, bit at_open_ports = 1);
    int tries = 0;
    // Falls while the readies are high, to show that they drop at once.
    do begin
      @(posedge core_clk);
      tries++;
    end while (at_open_ports && !(send_ready === 1'b1 && ack_ready === 1'b1) && tries < 200);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    in_core_reset = 1;
    reset_port_fail_seen = 0;
    ports_closed_until = 64'h7FFF_FFFF_FFFF_FFFF;
    model.reset();
    clear_expectations();
    foreach (counter_history[h, i]) counter_history[h][i] = 0;
    flush_ports = 1;
    send_pending_conn = -1;
    ack_pending_conn = -1;
    repeat (low_cycles) @(posedge core_clk);
    @(negedge core_clk);
    flush_ports = 0;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    ports_closed_until = cycle + CORE_RELEASE_EDGES + SWEEP_CYCLES;
    w_offset_us = 0;
    w_spread_us = 1;
  endtask

  task automatic wait_core_ready(int limit_cycles = 2000);
    longint start = cycle;
    bit [31:0] status;
    while (!(send_ready === 1'b1)) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail("send_ready never rose after the core reset");
        break;
      end
    end
    in_core_reset = 0;
    do begin
      ahb.read_ok(REG_STATUS, status);
    end while (status[0] !== 1'b1 && cycle - start < limit_cycles + 4000);
    if (status[0] !== 1'b1) fail("STATUS bit 0 never rose");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    ports_closed_until = cycle + CORE_RELEASE_EDGES + SWEEP_CYCLES;
    wait_core_ready();
  endtask

  // END OF TEST
  task automatic finish_test();
    wait_quiet(200000);
    check_counters("end of test");
    if (ahb.errors > 0) errors += ahb.errors;
    if (ack_rtx_count > 0) $display("FIGURE ack_rtx_cycles %0d", ack_rtx_max);
    note($sformatf("%0d sends and %0d ACKs accepted, %0d fast, %0d timeout, %0d failure records, %0d ACK latencies measured",
                   sends_accepted, acks_accepted, fast_records, timeout_records, failure_records, ack_rtx_count));
    if (placed_pops > 0)
      note($sformatf("%0d timer records checked against the walk of their bucket, %0d of them from a bucket beyond the deadline",
                     placed_pops, stranded_pops));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
    $finish;
  end


  // Timer settings shared by the timer tests: rto_base is 20 us.
  task automatic fast_timers(int time_scale);
    config_write(REG_TIME_INC, (time_scale >= 112) ? 32'hFFFF_FFFF : TIME_INC_RESET * 32'(time_scale));
    config_write(REG_INIT_SRTT, 80);
    config_write(REG_INIT_RTTVAR, 20);
  endtask

  task automatic open_conn(int conn, bit [23:0] psn);
    send_now(SEND_OPEN, conn, psn);
  endtask

  // Outstanding packets of a quiet connection, all acknowledged.
  function automatic bit [127:0] ack_all(int conn, int rtt_units);
    conn_t c = model.conns[conn];
    return make_ack(conn, c.una + 24'(c.next_off), 64'h0, send_time - 24'(rtt_units));
  endfunction

  // WORKLOAD
  // Every connection is opened, then DATA goes round all connections in id
  // order and the ACK stream follows half a round behind, so consecutive
  // records of each source go to different banks and a connection's DATA and
  // ACK are thousands of cycles apart. A few connections lose their ACKs for
  // a while and must time out. During that time they only see resends of
  // una and duplicate ACKs, which change nothing in either order against the
  // timeout.
  task automatic test_workload();
    int        rounds = 10;
    int        loss_round = 2;
    int        total;
    int        send_index = 0;
    int        ack_index = 0;
    int        lossy_phase[CONNS];
    longint    window_cycles;
    longint    rate;
    bit [23:0] psn;
    int        conn;
    conn_t     c;
    longint    offset;
    void'($value$plusargs("rounds=%d", rounds));
    total = rounds * CONNS;
    lag_bound_us = 16;
    config_write(REG_INIT_SRTT, 24);
    config_write(REG_INIT_RTTVAR, 8);

    for (int i = 0; i < CONNS; i++) begin
      lossy_phase[i] = 0;
      send_record(SEND_OPEN, i, 24'(rand32()));
    end
    wait_quiet(20000);

    $display("FIGURE workload_start_ns %0d", longint'($time));
    while (send_index < total || ack_index < total + CONNS / 2) begin
      while (send_q.size() < 2 && send_index < total) begin
        conn = send_index % CONNS;
        c = model.conns[conn];
        if (send_index == CONNS) window_start = cycle;
        if (send_index / CONNS == loss_round && conn % 97 == 13 && lossy_phase[conn] == 0) begin
          lossy_phase[conn] = 1;
          psn = c.una + 24'(c.next_off);
        end else if (lossy_phase[conn] == 1 && timeouts_seen[conn] == 0) begin
          psn = c.una;
        end else begin
          psn = c.una + 24'(c.next_off);
        end
        send_q.push_back(make_send(SEND_DATA, conn, psn));
        send_index++;
      end
      if (send_index >= total && window_end < 0) window_end = cycle;
      while (ack_q.size() < 2 && ack_index < total + CONNS / 2) begin
        conn = (ack_index + CONNS / 2) % CONNS;
        c = model.conns[conn];
        if (lossy_phase[conn] == 1 && timeouts_seen[conn] == 0)
          ack_q.push_back(make_ack(conn, c.una, 64'h0, data_stamp[conn]));
        else
          ack_q.push_back(make_ack(conn, c.una + 24'(c.next_off), 64'h0, data_stamp[conn]));
        if (lossy_phase[conn] == 1 && timeouts_seen[conn] > 0) lossy_phase[conn] = 2;
        ack_index++;
      end
      @(posedge core_clk);
    end
    $display("FIGURE workload_end_ns %0d", longint'($time));
    wait_quiet(20000);

    for (int i = 0; i < CONNS; i++) begin
      if (i % 97 == 13 && timeouts_seen[i] == 0) fail($sformatf("lossy conn %0d never timed out", i));
      c = model.conns[i];
      if (c.next_off != 0) ack_q.push_back(make_ack(i, c.una + 24'(c.next_off), 64'h0, data_stamp[i]));
    end
    wait_quiet(20000);

    window_cycles = window_end - window_start;
    rate = (window_sends + window_acks) * 1000 * 3 / (window_cycles * 2);
    note($sformatf("window %0d cycles: %0d sends, %0d ACKs", window_cycles, window_sends, window_acks));
    $display("FIGURE line_rate_permille %0d", rate);
    if (rate < 990) fail($sformatf("line rate %0d permille, below 990", rate));
    $display("FIGURE timer_late_us %0d", late_max_us);
    check_lag(16);
    measure_wheel_offset(offset);
    if (offset > 2) fail($sformatf("WALKER trails NOW by %0d us at rest, although the lag never reached %0d us", offset, LAG_LIMIT));
    for (int i = 0; i < 8; i++) check_conn(rand_range(0, CONNS - 1));
  endtask

  // IDLE
  // Timers filed at RTO_MAX, then nothing but the wheel for a stretch.
  task automatic test_idle();
    int        idle_cycles = 30000;
    bit [31:0] now_reg;
    bit [31:0] walker;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    config_write(REG_INIT_SRTT, 40000);
    config_write(REG_INIT_RTTVAR, 10000);
    for (int i = 0; i < 64; i++) send_record(SEND_OPEN, i * 31, 24'(i * 1000));
    for (int i = 0; i < 64; i++) send_record(SEND_DATA, i * 31, 24'(i * 1000));
    wait_quiet();
    $display("FIGURE idle_start_ns %0d", longint'($time));
    wait_cycles(idle_cycles);
    $display("FIGURE idle_end_ns %0d", longint'($time));
    reg_read(REG_NOW, now_reg);
    reg_read(REG_WALKER, walker);
    note($sformatf("NOW %0d WALKER %0d after %0d idle cycles", now_reg, walker, idle_cycles));
    if (14'(now_reg[13:0] - walker[13:0]) > 14'd2 && 14'(walker[13:0] - now_reg[13:0]) > 14'd1)
      fail($sformatf("walker %0d is not keeping up with now %0d while idle", walker, now_reg));
    if (14'(now_reg[13:0] - 14'(now_us)) > 14'd1 && 14'(14'(now_us) - now_reg[13:0]) > 14'd1)
      fail($sformatf("NOW %0d differs from send_time's %0d us", now_reg, now_us % 16384));
    check_lag(2);
    for (int i = 0; i < 4; i++) check_conn(i * 31);
    for (int i = 0; i < 64; i++) send_record(SEND_CLOSE, i * 31, 0);
  endtask

  // REGISTERS
  task automatic expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
    bit [31:0] data;
    bit        error;
    int        waits;
    bit        aborted;
    ahb.acquire();
    ahb.transfer(write, addr, 32'h0000_0015, size, 3'd0, data, error, waits, aborted);
    ahb.release_bus();
    if (!error) fail($sformatf("%s at 0x%03h size %0d answered OKAY", what, addr, size));
  endtask

  task automatic read_no_wait(bit [11:0] addr, output bit [31:0] data);
    bit error;
    int waits;
    bit aborted;
    ahb.acquire();
    ahb.transfer(1'b0, addr, 32'h0, 3'd2, 3'd0, data, error, waits, aborted);
    ahb.release_bus();
    if (error) fail($sformatf("read of 0x%03h answered ERROR", addr));
    if (waits != 0) fail($sformatf("read of 0x%03h took %0d wait states", addr, waits));
  endtask

  // BACK-TO-BACK ACCESSES
  // Every address phase after the first is taken on the edge that ends the
  // data phase before it, so each core-domain request must wait for the
  // crossing to drop the last one. Reads follow writes of the same register
  // and of others, and an ID read follows a core-domain write.
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } access_t;

  int back_to_back_waits = 0;

  task automatic back_to_back_round(int round);
    bit        write[17];
    bit [11:0] addr[17];
    bit [31:0] wdata[17];
    bit [31:0] rdata[];
    bit        error[];
    int        waits[];
    bit [31:0] srtt_new = cfg_read(model.cfg, REG_INIT_SRTT) ^ 32'(16'h5A00 + 16'(round));
    bit [31:0] rttvar_new = cfg_read(model.cfg, REG_INIT_RTTVAR) ^ 32'(16'h0C30 + 16'(round));
    bit [31:0] rto_min_new = 32'(rand_range(21, 16000));
    bit [31:0] rto_max_new = 32'(rand_range(100, 8190));
    bit [31:0] cwnd_new = 32'(rand_range(2, 63));
    bit [31:0] retry_new = 32'(cfg_read(model.cfg, REG_RETRY_LIMIT) + 1 + round % 6) % 8;
    bit [31:0] expected;
    access_t   steps[17];
    if (cwnd_new == cfg_read(model.cfg, REG_INIT_CWND)) cwnd_new++;
    if (rto_min_new == cfg_read(model.cfg, REG_RTO_MIN)) rto_min_new++;
    if (rto_max_new == cfg_read(model.cfg, REG_RTO_MAX)) rto_max_new++;
    steps = '{'{1, REG_INIT_SRTT, srtt_new},
              '{1, REG_INIT_RTTVAR, rttvar_new},
              '{0, REG_INIT_SRTT, 0},
              '{0, REG_INIT_RTTVAR, 0},
              '{1, REG_RTO_MIN, rto_min_new},
              '{0, REG_RTO_MIN, 0},
              '{1, REG_INIT_CWND, cwnd_new},
              '{0, REG_ID, 0},
              '{0, REG_INIT_CWND, 0},
              '{0, REG_RETRY_LIMIT, 0},
              '{1, REG_RETRY_LIMIT, retry_new},
              '{1, REG_RTO_MAX, rto_max_new},
              '{0, REG_RTO_MAX, 0},
              '{0, REG_RETRY_LIMIT, 0},
              '{0, REG_INIT_SRTT, 0},
              '{1, REG_INIT_SRTT, ~srtt_new},
              '{0, REG_ID, 0}};
    foreach (steps[n]) begin
      write[n] = steps[n].write;
      addr[n] = steps[n].addr;
      wdata[n] = steps[n].data;
    end
    ahb.back_to_back(write, addr, wdata, rdata, error, waits);
    foreach (addr[n]) begin
      back_to_back_waits += waits[n];
      if (write[n]) model.write_config(addr[n], wdata[n], w_lo(), w_hi(), now_us, lag_bound_us);
      expected = (addr[n] == REG_ID) ? ID_VALUE : cfg_read(model.cfg, addr[n]);
      if (error[n])
        fail($sformatf("back-to-back round %0d: %s of 0x%03h (transfer %0d) answered ERROR",
                       round, write[n] ? "write" : "read", addr[n], n));
      else if (!write[n] && rdata[n] !== expected)
        fail($sformatf("back-to-back round %0d: read of 0x%03h (transfer %0d) gave 0x%08h, expected 0x%08h",
                       round, addr[n], n, rdata[n], expected));
      if (addr[n] == REG_ID && waits[n] != 0)
        fail($sformatf("back-to-back round %0d: ID read (transfer %0d) took %0d wait states", round, n, waits[n]));
    end
  endtask

  task automatic back_to_back_accesses();
    bit [31:0] saved[7];
    for (int i = 0; i < 7; i++) saved[i] = cfg_read(model.cfg, REG_TIME_INC + 12'(4 * i));
    for (int round = 0; round < 16; round++) begin
      back_to_back_round(round);
      repeat (rand_range(0, 5)) @(posedge fab_clk);
    end
    note($sformatf("back-to-back accesses: 16 rounds of 17 transfers, %0d wait states in all", back_to_back_waits));
    for (int i = 1; i < 7; i++) config_write(REG_TIME_INC + 12'(4 * i), saved[i]);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] first_read;
    bit [127:0] word;
    bit [63:0] bitmap;
    longint    start_units;
    longint    expected_units;
    longint    start_cycle;
    int        a = 3;
    int        b = 12;
    int        f = 21;

    // reset values
    read_no_wait(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    read_no_wait(REG_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads 0x%08h", value));
    for (int i = 0; i < 7; i++) begin
      bit [11:0] addr = REG_TIME_INC + 12'(4 * i);
      reg_read(addr, value);
      if (value !== cfg_read(model.cfg, addr)) fail($sformatf("register 0x%03h resets to 0x%08h", addr, value));
    end
    check_counters("after reset");
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_DBG_STATE0 + 12'(4 * i), value);
      if (value !== 0) fail($sformatf("DBG_STATE%0d resets to 0x%08h", i, value));
    end
    reg_read(REG_DBG_CONN, value);
    if (value !== 0) fail($sformatf("DBG_CONN resets to 0x%08h", value));

    // stored values and clamps
    config_write(REG_RTO_MIN, 5);
    config_write(REG_RTO_MIN, 0);
    config_write(REG_RTO_MIN, 1234);
    config_write(REG_RTO_MAX, 9000);
    config_write(REG_RTO_MAX, 8191);
    config_write(REG_RTO_MAX, 300);
    config_write(REG_RETRY_LIMIT, 0);
    config_write(REG_RETRY_LIMIT, 7);
    config_write(REG_INIT_CWND, 0);
    config_write(REG_INIT_CWND, 100);
    config_write(REG_INIT_CWND, 64);
    config_write(REG_INIT_CWND, 33);
    config_write(REG_INIT_SRTT, 16'hFFFF);
    config_write(REG_INIT_RTTVAR, 16'hA5A5);
    config_write(REG_RTO_MIN, 32'h0001_2345);
    config_write(REG_RTO_MIN, 16000);
    config_write(REG_RTO_MAX, 0);
    config_write(REG_INIT_CWND, 32'h100);
    config_write(REG_RETRY_LIMIT, 9);
    config_write(REG_INIT_SRTT, 32'h0001_2345);
    config_write(REG_INIT_RTTVAR, 32'hFFFF_0007);
    config_write(REG_TIME_INC, 32'hFFFF_FFFF);
    config_write(REG_TIME_INC, TIME_INC_RESET * 2);

    // time base rate
    wait_cycles(10);
    start_units = abs_units;
    start_cycle = cycle;
    wait_cycles(20000);
    expected_units = ((cycle - start_cycle) * longint'(TIME_INC_RESET) * 2) >> 32;
    if (abs_units - start_units < expected_units - 1 || abs_units - start_units > expected_units + 1)
      fail($sformatf("send_time advanced %0d units in %0d cycles, expected %0d",
                     abs_units - start_units, cycle - start_cycle, expected_units));
    reg_read(REG_NOW, value);
    if (value[31:14] != 0 || (14'(value[13:0] - 14'(now_us)) > 14'd1 && 14'(14'(now_us) - value[13:0]) > 14'd1))
      fail($sformatf("NOW reads %0d, send_time gives %0d", value, now_us % 16384));
    reg_read(REG_WALKER, value);
    if (14'(14'(now_us) - value[13:0]) > 14'd3 && 14'(value[13:0] - 14'(now_us)) > 14'd2)
      fail($sformatf("WALKER reads %0d, now is %0d", value, now_us % 16384));

    // time base stopped: the walker waits and a debug read still completes
    // on an otherwise idle engine
    config_write(REG_TIME_INC, 32'd0);
    wait_cycles(3000);
    start_units = abs_units;
    reg_read(REG_NOW, first_read);
    wait_cycles(5000);
    if (abs_units != start_units) fail($sformatf("send_time moved %0d units with TIME_INC 0", abs_units - start_units));
    reg_read(REG_NOW, value);
    if (value !== first_read) fail($sformatf("NOW moved from %0d to %0d with TIME_INC 0", first_read, value));
    reg_read(REG_WALKER, value);
    note($sformatf("WALKER %0d with the time base stopped at %0d us", value, first_read));
    if (value[13:0] != first_read[13:0] && value[13:0] != 14'(first_read[13:0] + 14'd1))
      fail($sformatf("WALKER reads %0d with the time base stopped at %0d", value, first_read));
    debug_read(1234, word, bitmap);
    if (word !== 0 || bitmap !== 0) fail("untouched conn 1234 reads nonzero with the time base stopped");
    config_write(REG_TIME_INC, TIME_INC_RESET * 2);

    // read-only registers ignore writes
    ahb.write_ok(REG_ID, 32'h1234_5678);
    ahb.write_ok(REG_STATUS, 32'h0);
    ahb.write_ok(REG_COUNTER0, 32'h55);
    ahb.write_ok(REG_COUNTER0 + 12'h14, 32'h55);
    ahb.write_ok(REG_NOW, 32'h0);
    ahb.write_ok(REG_DBG_STATE0, 32'hFFFF_FFFF);
    ahb.write_ok(REG_DBG_BITMAP0 + 12'h4, 32'hFFFF_FFFF);
    read_no_wait(REG_ID, value);
    if (value !== ID_VALUE) fail("a write changed ID");
    reg_read(REG_DBG_STATE0, value);
    if (value !== 0) fail("a write changed DBG_STATE0");
    check_counters("after writes to counters");

    // error responses
    expect_error(1'b0, 12'h008, 3'd2, "unmapped read");
    expect_error(1'b1, 12'h00C, 3'd2, "unmapped write");
    expect_error(1'b0, 12'h02C, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h0FC, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h12C, 3'd2, "unmapped read");
    expect_error(1'b1, 12'h1FC, 3'd2, "unmapped write");
    expect_error(1'b0, 12'h204, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h228, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h300, 3'd2, "unmapped read");
    expect_error(1'b1, 12'hFFC, 3'd2, "unmapped write");
    expect_error(1'b0, REG_ID, 3'd0, "byte read");
    expect_error(1'b1, REG_RTO_MIN, 3'd1, "halfword write");
    expect_error(1'b0, REG_COUNTER0, 3'd1, "halfword read");
    expect_error(1'b1, REG_INIT_CWND, 3'd0, "byte write");
    expect_error(1'b0, 12'h011, 3'd2, "misaligned read");
    expect_error(1'b1, 12'h016, 3'd2, "misaligned write");
    expect_error(1'b0, 12'h003, 3'd2, "misaligned read");
    reg_read(REG_RTO_MIN, value);
    if (value !== cfg_read(model.cfg, REG_RTO_MIN)) fail("a rejected write changed RTO_MIN");
    reg_read(REG_INIT_CWND, value);
    if (value !== cfg_read(model.cfg, REG_INIT_CWND)) fail("a rejected write changed INIT_CWND");

    // idle, busy and burst transfers
    ahb.idle_transfer(2'b00);
    ahb.idle_transfer(2'b01);
    begin
      bit error;
      int waits;
      bit aborted;
      ahb.acquire();
      ahb.transfer(1'b1, REG_INIT_SRTT, 32'd321, 3'd2, 3'd3, value, error, waits, aborted);
      ahb.transfer(1'b0, REG_INIT_SRTT, 32'd0, 3'd2, 3'd5, value, error, waits, aborted);
      ahb.release_bus();
      cfg_write(model.cfg, REG_INIT_SRTT, 321);
      if (error || value !== 32'd321) fail($sformatf("burst-typed transfers read INIT_SRTT as %0d", value));
    end

    back_to_back_accesses();

    // traffic for every counter
    config_write(REG_RTO_MIN, 20);
    config_write(REG_RTO_MAX, 8000);
    config_write(REG_INIT_CWND, 10);
    config_write(REG_RETRY_LIMIT, 1);
    fast_timers(32);
    open_conn(a, 24'hFFFFF0);
    for (int i = 0; i < 8; i++) send_record(SEND_DATA, a, 24'hFFFFF0 + 24'(i));
    send_record(SEND_DATA, a, 24'hFFFFF0 + 24'd9);
    send_record(SEND_DATA, a, 24'hFFFFF0 + 24'd64);
    send_record(SEND_DATA, a, 24'hFFFFF0 - 24'd1);
    send_record(2'd3, a, 24'hFFFFF0);
    send_record(SEND_DATA, b, 24'd0);
    wait_quiet();
    ack_now(a, 24'hFFFFF0, 64'h0000_0000_0000_0007, 20);
    ack_now(a, 24'hFFFFF0 + 24'd20, 64'h0, 20);
    ack_now(b, 24'd0, 64'h0, 20);
    wait_quiet();
    check_conn(a);
    ack_now(a, 24'hFFFFF0 + 24'd5, 64'h0, 16);
    wait_quiet();
    check_conn(a);
    open_conn(f, 24'd77);
    send_now(SEND_DATA, f, 24'd77);
    start_units = now_us;
    while (failures_seen[f] == 0 && now_us < start_units + 200) @(posedge core_clk);
    if (failures_seen[f] == 0) fail("RETRY_LIMIT 1 never failed the connection");
    send_now(SEND_DATA, f, 24'd78);
    ack_now(f, 24'd78, 64'h0, 8);
    wait_quiet();
    check_conn(f);
    ack_now(a, model.conns[a].una + 24'(model.conns[a].next_off), 64'h0, 8);
    send_now(SEND_CLOSE, a, 0);
    send_now(SEND_CLOSE, a, 0);
    wait_quiet();
    check_conn(a);
    check_conn(b);
    check_counters("after directed traffic");
    for (int i = 0; i < NUM_COUNTERS; i++)
      if (model.counters[i] == 0 && i != ID_REJECTED) fail($sformatf("counter %0d was never exercised", i));

    // a debug read of every bank, and reads while traffic runs
    for (int i = 0; i < BANKS; i++) begin
      debug_read(1000 + i, word, bitmap);
      if (word !== 0 || bitmap !== 0) fail($sformatf("untouched conn %0d reads nonzero", 1000 + i));
    end
    reg_read(REG_COUNTER0, first_read);
    for (int i = 0; i < 30; i++) send_record(SEND_DATA, 1200 + i, 0);
    reg_read(REG_COUNTER0 + 12'h4, value);
    wait_quiet();
    if (value > model.counters[SEND_REJECTED]) fail("SEND_REJECTED read during traffic is beyond its final value");
    config_write(REG_RETRY_LIMIT, 6);
  endtask

  // CORE RESET
  longint send_open_cycle = -1;
  longint ack_open_cycle = -1;

  always @(sample) begin
    if (!core_rst_n) begin
      send_open_cycle = -1;
      ack_open_cycle = -1;
    end else begin
      if (send_open_cycle < 0 && send_ready === 1'b1) begin
        send_open_cycle = cycle;
        note($sformatf("send_ready rose at cycle %0d, %0d cycles after the reset rose", cycle, cycle - core_release_cycle));
      end
      if (ack_open_cycle < 0 && ack_ready === 1'b1) begin
        ack_open_cycle = cycle;
        note($sformatf("ack_ready rose at cycle %0d, %0d cycles after the reset rose", cycle, cycle - core_release_cycle));
      end
    end
  end

  task automatic pause_peers();
    foreach (traffic_members[i]) begin
      peer_active[traffic_members[i]] = 0;
      peer_due[traffic_members[i]] = -1;
      resend_q[traffic_members[i]].delete();
    end
  endtask

  task automatic during_sweep_checks();
    bit [31:0] value;
    bit        error;
    read_no_wait(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("STATUS bit 0 is set during the core reset or sweep");
    read_no_wait(REG_ID, value);
    if (value !== ID_VALUE) fail("ID reads wrong during the core reset");
    ahb.read(REG_NOW, value, error);
    if (!error) fail("a core register read during the core reset answered OKAY");
    ahb.write(REG_INIT_CWND, 32'd3, error);
    if (!error) fail("a core register write during the core reset answered OKAY");
  endtask

  task automatic core_reset_case(int low_cycles, bit with_waiting_read, int post_open, int post_ack);
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;
    bit        was_waiting;
    longint    release_cycle;
    if (with_waiting_read) begin
      fork
        begin
          ahb.acquire();
          ahb.begin_transfer(1'b0, REG_NOW, 32'h0, 3'd2, 3'd0);
          ahb.finish_transfer(REG_NOW, value, error, waits, aborted);
          ahb.release_bus();
          if (!error) fail("a read waiting when the core reset fell did not end with ERROR");
        end
        begin
          @(posedge fab_clk);
          @(posedge fab_clk);
          #0.3;
          was_waiting = !ahb_hreadyout;
          core_reset(low_cycles, 0);
          if (!was_waiting) fail("the AHB read was not waiting when the core reset fell");
        end
      join
    end else begin
      core_reset(low_cycles);
    end
    release_cycle = cycle;
    pause_peers();
    send_q.push_back(make_send(SEND_OPEN, post_open, 24'd4242));
    ack_q.push_back(make_ack(post_ack, 24'd1, 64'h0, 24'd0));
    if (with_waiting_read) during_sweep_checks();
    wait_core_ready();
    if (send_open_cycle - release_cycle > 300) fail($sformatf("ports opened %0d cycles after the reset rose", send_open_cycle - release_cycle));
    if (last_send_accept[post_open] != send_open_cycle)
      fail("the send record waiting through the reset was not taken in the first open cycle");
    if (last_ack_accept[post_ack] != ack_open_cycle)
      fail("the ACK waiting through the reset was not taken in the first open cycle");

    // first access after the reset
    ahb.write_ok(REG_RTO_MIN, 32'd1000);
    cfg_write(model.cfg, REG_RTO_MIN, 32'd1000);
    reg_read(REG_RTO_MIN, value);
    if (value !== 32'd1000) fail($sformatf("RTO_MIN reads %0d after the first write following the reset", value));
    for (int i = 1; i < 7; i++) begin
      bit [11:0] addr = REG_TIME_INC + 12'(4 * i);
      if (addr == REG_RTO_MIN) continue;
      reg_read(addr, value);
      if (value !== cfg_read(model.cfg, addr)) fail($sformatf("register 0x%03h reads 0x%08h after the core reset", addr, value));
    end
    reg_read(REG_TIME_INC, value);
    if (value !== TIME_INC_RESET) fail("TIME_INC did not return to its reset value");
    check_counters("after the core reset");
    quiet_check(traffic_members[0]);
    check_conn(post_open);
  endtask

  task automatic test_core_reset();
    config_write(REG_RTO_MIN, 1000);
    config_write(REG_INIT_CWND, 20);
    config_write(REG_TIME_INC, TIME_INC_RESET * 2);
    for (int i = 0; i < 64; i++) traffic_join(i * 5 + 1);
    traffic_on = 1;
    wait_cycles(6000);
    core_reset_case(40, 1, 700, 701);
    wait_cycles(5000);
    core_reset_case(2, 0, 702, 703);
    wait_cycles(3000);
    traffic_drain(60000);
  endtask

  // WRITE CUT BY A FABRIC RESET
  // fab_rst_n falls at points from the first cycle of a write to RTO_MIN to
  // after the core has answered it, at two phases against core_clk. In a
  // third of the cases a read goes just before, and in another third the
  // write is the first access after an earlier fabric reset, so that it waits
  // for the crossing and the reset can catch it before its request. The
  // register must then hold the old or the new value and no other register
  // may change, and a read in the first cycle after the reset ends must be
  // served.
  task automatic write_cut_by_reset();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit        error;
    int        waits;
    bit        aborted;
    int        taken = 0;
    int        cuts = 30;
    for (int k = 0; k < cuts; k++) begin
      int edges = (k % 10) / 2;
      old_value = cfg_read(model.cfg, REG_RTO_MIN);
      new_value = (old_value == 32'd1000) ? 32'd1300 : 32'd1000;
      ahb.acquire();
      if (k / 10 == 1) begin
        ahb.transfer(1'b0, REG_INIT_CWND, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      end else if (k / 10 == 2) begin
        @(posedge fab_clk);
        #0.3;
        fab_rst_n = 1'b0;
        @(posedge fab_clk);
        #0.3;
        fab_rst_n = 1'b1;
        repeat (FAB_RELEASE_EDGES) @(posedge fab_clk);
      end
      ahb.begin_transfer(1'b1, REG_RTO_MIN, new_value, 3'd2, 3'd0);
      ahb.data_phase(edges);
      #((k % 2 == 0) ? 0.45 : 1.6);
      fab_rst_n = 1'b0;
      repeat (1 + k % 3) @(posedge fab_clk);
      #0.3;
      fab_rst_n = 1'b1;
      repeat (FAB_RELEASE_EDGES) @(posedge fab_clk);
      ahb.transfer(1'b0, REG_RTO_MIN, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      ahb.release_bus();
      if (error || aborted) begin
        fail($sformatf("write cut %0d: the read in the first cycle after the fabric reset answered %s",
                       k, aborted ? "nothing" : "ERROR"));
        value = old_value;
      end else if (value !== old_value && value !== new_value) begin
        fail($sformatf("write cut %0d: RTO_MIN reads %0d after a write of %0d cut by the fabric reset %0d cycles into its data phase, expected %0d or %0d",
                       k, value, new_value, edges, old_value, new_value));
      end
      if (value === new_value) taken++;
      model.write_config(REG_RTO_MIN, value, w_lo(), w_hi(), now_us, lag_bound_us);
      wait_cycles(rand_range(20, 200));
    end
    note($sformatf("write cut by the fabric reset: %0d of %0d writes took effect", taken, cuts));
    for (int i = 0; i < 7; i++) begin
      bit [11:0] addr = REG_TIME_INC + 12'(4 * i);
      reg_read(addr, value);
      if (value !== cfg_read(model.cfg, addr))
        fail($sformatf("write cut: register 0x%03h reads 0x%08h, expected 0x%08h", addr, value, cfg_read(model.cfg, addr)));
    end
  endtask

  // LATE ANSWER AFTER A FABRIC RESET
  // A core-domain access to INIT_RTTVAR is cut by a short fabric reset, and
  // the next access has its address phase in the first cycle after the reset
  // ends. The pulse falls from 0.05 ns to 14.8 ns after the cut access's
  // address phase, which spans the request being raised, answered and seen,
  // at four pulse lengths and eight phases of core_clk against fab_clk. In
  // half of the trials the cut access follows a read at once and waits for
  // the crossing, so that its request can rise on the last edge before the
  // reset reaches the slave and its answer comes as late as it can. The
  // answer to the cut access must never be taken for the next one, so a read
  // of INIT_SRTT returns INIT_SRTT, a write to it reads back, and a cut write
  // to INIT_RTTVAR takes effect whole or not at all.
  // Every offset lies 0.05 ns past a multiple of 0.25 ns and no length is
  // 0.2 ns past one, so neither edge of the pulse lands on a fab_clk edge.
  // Where fab_rst_n rose on a falling fab_clk edge, the simulator was seen
  // to wake the master's data phase a cycle late, with hwdata still stale.
  realtime core_rise_time = 0.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  function automatic longint core_phase_ps(realtime at);
    longint period_ps = longint'(core_period * 1000.0);
    longint offset_ps = longint'((at - core_rise_time) * 1000.0);
    return ((offset_ps % period_ps) + period_ps) % period_ps;
  endfunction

  function automatic int core_phase_bin(realtime at, int slices);
    return int'((core_phase_ps(at) * slices) / longint'(core_period * 1000.0));
  endfunction

  function automatic bit [31:0] fresh_value(bit [31:0] old_value, bit [15:0] base, int trial);
    bit [31:0] value = 32'(base) | 32'(trial % 256);
    if (value == old_value) value ^= 32'h0100;
    return value;
  endfunction

  function automatic string response_text(bit error, bit aborted = 0);
    if (aborted) return "no response";
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  task automatic late_answer_trial(int trial, real fall_ns, real low_ns, int phase_bin, int phase_bins,
                                   bit cut_write, bit next_write, bit behind_read,
                                   output bit trial_failed, output bit cut);
    bit [31:0] rttvar_old = cfg_read(model.cfg, REG_INIT_RTTVAR);
    bit [31:0] rttvar_new = fresh_value(rttvar_old, 16'h7E00, trial);
    bit [31:0] srtt_old = cfg_read(model.cfg, REG_INIT_SRTT);
    bit [31:0] srtt_new = fresh_value(srtt_old, 16'h2C00, trial);
    bit [31:0] value;
    bit [31:0] cut_data = '0;
    bit        cut_resp = 0;
    bit        error;
    int        waits;
    bit        aborted;
    bit        fell = 0;
    bit        ready;
    int        edges = 0;
    string     where;
    string     arrangement;
    trial_failed = 0;
    cut = 0;

    // Address phase at the chosen core_clk phase
    // Some phases never come with a core_clk period other than 1.12 ns, so
    // the search stops after a full beat of the two clocks.
    ahb.acquire();
    repeat (4) @(posedge fab_clk);
    while (core_phase_bin($realtime + 2.5, phase_bins) != phase_bin && edges < 60) begin
      @(posedge fab_clk);
      edges++;
    end
    if (behind_read) begin
      ahb.transfer(1'b0, REG_INIT_SRTT, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      if (error || aborted || value !== srtt_old) begin
        fail($sformatf("late answer trial %0d: the read of INIT_SRTT before the cut access gave 0x%08h, expected 0x%08h",
                       trial, value, srtt_old));
        trial_failed = 1;
      end
    end
    ahb.begin_transfer(cut_write, REG_INIT_RTTVAR, rttvar_new, 3'd2, 3'd0);
    if (cut_write) arrangement = "cut write";
    else arrangement = "cut read";
    if (behind_read) arrangement = {arrangement, " behind a read"};
    where = $sformatf("trial %0d (%s, fab_rst_n low %0.2f ns after its address phase for %0.2f ns, core_clk rose %0.2f ns before that phase)",
                      trial, arrangement, fall_ns, low_ns, real'(core_phase_ps($realtime)) / 1000.0);

    // The master shares the fabric reset, so the access counts as cut once
    // fab_rst_n has fallen, even where the slave's masked hreadyout would
    // end the data phase on the next edge.
    fork
      begin
        #(fall_ns);
        fab_rst_n = 1'b0;
        fell = 1;
        #(low_ns);
        fab_rst_n = 1'b1;
        repeat (FAB_RELEASE_EDGES) @(posedge fab_clk);
      end
      begin
        ahb.data_phase(0);
        forever begin
          #0.625;
          if (fell) break;
          ready = ahb_hreadyout;
          cut_resp = ahb_hresp;
          cut_data = ahb_hrdata;
          @(posedge fab_clk);
          if (fell || ready) break;
          @(negedge fab_clk);
        end
        cut = fell;
      end
    join

    if (!cut && (cut_resp || (!cut_write && cut_data !== rttvar_old))) begin
      fail($sformatf("late answer %s: the access ended before the reset with %s and data 0x%08h, expected OKAY and 0x%08h",
                     where, response_text(cut_resp), cut_data, rttvar_old));
      trial_failed = 1;
    end

    // First access after the reset
    if (next_write) begin
      ahb.transfer(1'b1, REG_INIT_SRTT, srtt_new, 3'd2, 3'd0, value, error, waits, aborted);
      if (error || aborted) begin
        fail($sformatf("late answer %s: the write of INIT_SRTT in the first cycle after the reset answered %s",
                       where, response_text(error, aborted)));
        trial_failed = 1;
      end
      ahb.transfer(1'b0, REG_INIT_SRTT, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      if (error || aborted || value !== srtt_new) begin
        fail($sformatf("late answer %s: INIT_SRTT reads 0x%08h (%s) after the write of 0x%08h in the first cycle after the reset, old value 0x%08h",
                       where, value, response_text(error, aborted), srtt_new, srtt_old));
        trial_failed = 1;
      end
      if (value === srtt_new || value === srtt_old) cfg_write(model.cfg, REG_INIT_SRTT, value);
    end else begin
      ahb.transfer(1'b0, REG_INIT_SRTT, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      if (error || aborted || value !== srtt_old) begin
        fail($sformatf("late answer %s: the read of INIT_SRTT in the first cycle after the reset gave 0x%08h (%s), expected 0x%08h",
                       where, value, response_text(error, aborted), srtt_old));
        trial_failed = 1;
      end
    end

    // Cut access whole or not at all
    ahb.transfer(1'b0, REG_INIT_RTTVAR, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
    ahb.release_bus();
    if (cut_write && cut) begin
      if (error || (value !== rttvar_old && value !== rttvar_new)) begin
        fail($sformatf("late answer %s: INIT_RTTVAR reads 0x%08h after the cut write of 0x%08h, expected it or 0x%08h",
                       where, value, rttvar_new, rttvar_old));
        trial_failed = 1;
      end
    end else begin
      if (error || value !== (cut_write ? rttvar_new : rttvar_old)) begin
        fail($sformatf("late answer %s: INIT_RTTVAR reads 0x%08h, expected 0x%08h",
                       where, value, cut_write ? rttvar_new : rttvar_old));
        trial_failed = 1;
      end
    end
    if (value === rttvar_new || value === rttvar_old) cfg_write(model.cfg, REG_INIT_RTTVAR, value);
  endtask

  task automatic late_answer_after_reset();
    real lengths[4] = '{0.4, 1.3, 2.9, 6.1};
    int  phase_bins = 8;
    int  trial = 0;
    int  failed = 0;
    int  cuts = 0;
    bit  trial_failed;
    bit  cut;
    config_write(REG_INIT_SRTT, 32'h2C00);
    config_write(REG_INIT_RTTVAR, 32'h7E00);
    for (int phase = 0; phase < phase_bins; phase++) begin
      foreach (lengths[l]) begin
        for (int step = 0; step < 60; step++) begin
          int kind = (step + l + phase) % 8;
          late_answer_trial(trial, 0.05 + 0.25 * step, lengths[l], phase, phase_bins, kind[0], kind[1], kind[2],
                            trial_failed, cut);
          if (trial_failed) failed++;
          if (cut) cuts++;
          trial++;
        end
      end
    end
    note($sformatf("late answer after a fabric reset: %0d trials, %0d accesses cut, %0d trials failed", trial, cuts, failed));
  endtask

  // TRANSFERS PRESENTED IN A FABRIC RESET
  // With the crossing idle, fab_rst_n falls 0.4 ns after a rising or a falling
  // fab_clk edge and stays low for five rising edges. A write to INIT_CWND is
  // presented on one of them. From the third edge on it must not be taken. On
  // the first two it may be, and the slave then carries it out whole.
  task automatic present_with_crossing_idle();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;
    int        taken = 0;
    for (int k = 0; k < 10; k++) begin
      int        present_edge = 1 + k % 5;
      bit [31:0] cwnd_old = cfg_read(model.cfg, REG_INIT_CWND);
      bit [31:0] cwnd_new = (cwnd_old == 32'd20 + 32'(k)) ? 32'd60 : 32'd20 + 32'(k);
      ahb.acquire();
      repeat (12) @(posedge fab_clk);
      #((k < 5) ? 0.4 : 1.65);
      fab_rst_n = 1'b0;
      for (int i = 1; i <= 5; i++) begin
        if (i == present_edge) begin
          ahb.present_in_reset(1'b1, REG_INIT_CWND, cwnd_new);
        end else begin
          @(negedge fab_clk);
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("idle fabric reset %0d: hreadyout %b hresp %b on edge %0d", k, ahb_hreadyout, ahb_hresp, i));
          @(posedge fab_clk);
        end
      end
      #0.3;
      fab_rst_n = 1'b1;
      repeat (FAB_RELEASE_EDGES) @(posedge fab_clk);
      ahb.transfer(1'b0, REG_INIT_CWND, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      ahb.release_bus();
      if (error || aborted) begin
        fail($sformatf("idle fabric reset %0d: the read of INIT_CWND after the reset answered %s",
                       k, response_text(error, aborted)));
      end else if (present_edge >= 3 && value !== cwnd_old) begin
        fail($sformatf("idle fabric reset %0d: INIT_CWND reads %0d after a write of %0d presented on edge %0d after the fall, expected %0d",
                       k, value, cwnd_new, present_edge, cwnd_old));
      end else if (value !== cwnd_old && value !== cwnd_new) begin
        fail($sformatf("idle fabric reset %0d: INIT_CWND reads %0d after a write of %0d presented on edge %0d after the fall, expected it or %0d",
                       k, value, cwnd_new, present_edge, cwnd_old));
      end
      if (value === cwnd_new) taken++;
      if (value === cwnd_new || value === cwnd_old) model.write_config(REG_INIT_CWND, value, w_lo(), w_hi(), now_us, lag_bound_us);
    end
    note($sformatf("transfers presented in a fabric reset with the crossing idle: %0d of 10 taken", taken));
  endtask

  // FABRIC RESET
  // A debug read is under way when fab_rst_n falls; the write in the first
  // cycle after it rises must take effect. Traffic runs throughout.
  task automatic test_fabric_reset();
    bit [31:0] value;
    bit        error;
    int        waits;
    bit        aborted;
    bit [31:0] srtt_value;
    int        spare = 2001;
    int        gaps[12] = '{4, 4, 4, 4, 4, 4, 5, 6, 7, 9, 12, 24};
    bit [127:0] word;
    bit [63:0] bitmap;
    config_write(REG_RTO_MIN, 1000);
    close_percent = 0;
    for (int i = 0; i < 32; i++) traffic_join(i * 7 + 3);
    traffic_on = 1;
    while (1) begin
      bit all_open = 1;
      foreach (traffic_members[i]) if (!model.conns[traffic_members[i]].open) all_open = 0;
      if (all_open) break;
      wait_cycles(50);
    end
    wait_cycles(2000);

    for (int k = 0; k < 12; k++) begin
      int delay = k % 4;
      int low = 1 + (k % 3);
      int present_edge = 0;
      bit [31:0] cwnd_new = 32'd40 + 32'(k);
      srtt_value = 32'd1000 + 32'(k);

      // A write to INIT_CWND that the slave must refuse, on the third or
      // fourth edge after the fall with the crossing still busy.
      if (k % 3 == 2) begin
        low = 4;
        present_edge = 3 + (k / 3) % 2;
      end
      ahb.acquire();
      ahb.transfer(1'b1, REG_DBG_CONN, 32'(traffic_members[k]), 3'd2, 3'd0, value, error, waits, aborted);
      if (k % 4 == 3) ahb.begin_transfer(1'b1, REG_INIT_RTTVAR, 32'd77, 3'd2, 3'd0);
      else ahb.begin_transfer(1'b0, REG_DBG_STATE0 + 12'(4 * (k % 4)), 32'h0, 3'd2, 3'd0);
      if (delay > 0) ahb.data_phase(delay);
      #0.4;
      if (ahb_hreadyout !== 1'b0) note("the access had no wait state when the fabric reset fell");
      fab_rst_n = 1'b0;
      #0.1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("fabric reset %0d: hreadyout %b hresp %b right after fab_rst_n fell", k, ahb_hreadyout, ahb_hresp));
      for (int i = 0; i < low; i++) begin
        if (i + 1 == present_edge) begin
          ahb.present_in_reset(1'b1, REG_INIT_CWND, cwnd_new);
        end else begin
          @(negedge fab_clk);
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("fabric reset %0d: hreadyout %b hresp %b in reset cycle %0d", k, ahb_hreadyout, ahb_hresp, i));
          @(posedge fab_clk);
        end
      end
      // Released just after a rising edge. The reset ends on the fourth rising
      // edge after that, so the first six accesses have their address phase in
      // the first cycle after it and the others a few cycles later. Three of
      // those six read ID, which the fabric side answers at once only if its
      // reset has ended.
      #0.3;
      fab_rst_n = 1'b1;
      repeat (gaps[k]) @(posedge fab_clk);
      if (k < 6 && k % 2 == 0) begin
        ahb.transfer(1'b0, REG_ID, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
        if (error || aborted || waits != 0 || value !== ID_VALUE)
          fail($sformatf("fabric reset %0d: ID read in the first cycle after the reset ends gave 0x%08h, error %b, %0d waits",
                         k, value, error, waits));
      end
      ahb.transfer(1'b1, REG_INIT_SRTT, srtt_value, 3'd2, 3'd0, value, error, waits, aborted);
      if (error || aborted) fail("the write after the fabric reset failed");
      ahb.transfer(1'b0, REG_INIT_SRTT, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
      cfg_write(model.cfg, REG_INIT_SRTT, srtt_value);
      if (error || value !== srtt_value)
        fail($sformatf("INIT_SRTT reads %0d after the write %0d cycles after the end of fabric reset %0d, expected %0d",
                       value, gaps[k] - FAB_RELEASE_EDGES, k, srtt_value));
      if (present_edge != 0) begin
        ahb.transfer(1'b0, REG_INIT_CWND, 32'h0, 3'd2, 3'd0, value, error, waits, aborted);
        if (error || value !== cfg_read(model.cfg, REG_INIT_CWND))
          fail($sformatf("fabric reset %0d: INIT_CWND reads %0d after a write of %0d presented on edge %0d after the fall with the crossing busy, expected %0d",
                         k, value, cwnd_new, present_edge, cfg_read(model.cfg, REG_INIT_CWND)));
      end
      ahb.release_bus();
      wait_cycles(rand_range(50, 400));
    end

    present_with_crossing_idle();
    reg_read(REG_INIT_CWND, value);
    if (value !== cfg_read(model.cfg, REG_INIT_CWND)) fail("a write presented during the fabric reset was taken");
    // The writes to INIT_RTTVAR were abandoned; whether the core had already
    // stored them is not specified, so either value is accepted.
    reg_read(REG_INIT_RTTVAR, value);
    if (value !== cfg_read(model.cfg, REG_INIT_RTTVAR) && value !== 32'd77)
      fail($sformatf("INIT_RTTVAR reads %0d after abandoned writes of 77", value));
    cfg_write(model.cfg, REG_INIT_RTTVAR, value);
    write_cut_by_reset();
    check_counters("after the fabric resets");
    traffic_drain(60000);
    late_answer_after_reset();
    open_conn(spare, 24'd9);
    wait_quiet();
    check_conn(spare);
  endtask

  // CREDIT WITH A SEND WAITING
  // Connections 0 and 8 share bank 0. DATA 0 of connection 8 is followed by
  // DATA 62 of connection 0, which waits a frame for the bank, and the ACK
  // with cum 1 accepted one to three cycles after DATA 62 is applied in that
  // frame, ahead of it. The credit of 3 then counts room that DATA 62
  // already holds, but the limit stops the scheduler at una + 63.
  task automatic credit_send_waiting(int gap);
    conn_t      start;
    conn_t      expected;
    result_t    r;
    bit [63:0]  d_rec = make_send(SEND_DATA, 0, 24'd62);
    bit [127:0] a_rec;
    bit [23:0]  t_acc;
    longint     d_cyc = -1;
    longint     a_cyc = -1;
    bit [63:0]  seen_rtx[$];
    bit [63:0]  seen_cpl[$];
    bit [63:0]  want_rtx[$];
    bit [63:0]  want_cpl[$];
    bit [127:0] word;
    bit [63:0]  bitmap;
    bit [7:0]   limit;
    bit [23:0]  psn;
    string      diff;

    config_write(REG_INIT_CWND, 64);
    open_conn(8, 24'd0);
    open_conn(0, 24'd0);
    for (int i = 0; i < 62; i++) send_record(SEND_DATA, 0, 24'(i));
    wait_quiet();

    // the waiting send and the ACK
    start = model.conns[0];
    manual[0] = 1;
    send_record(SEND_DATA, 8, 24'd0);
    send_q.push_back(d_rec);
    while (d_cyc < 0) begin
      @(posedge core_clk);
      foreach (captured[i]) if (captured[i].kind == 0) d_cyc = captured[i].cyc;
    end
    wait_cycles(gap - 1);
    ack_q.push_back(make_ack(0, 24'd1, 64'h0, send_time - 24'd6));
    wait_inputs();
    wait_cycles(60);
    foreach (captured[i]) begin
      case (captured[i].kind)
        1: begin
          a_rec = captured[i].rec;
          t_acc = captured[i].t_acc;
          a_cyc = captured[i].cyc;
        end
        2: seen_rtx.push_back(captured[i].rec[63:0]);
        3: seen_cpl.push_back(captured[i].rec[63:0]);
        default: ;
      endcase
    end
    captured.delete();
    if (a_cyc - d_cyc < 1 || a_cyc - d_cyc > 3)
      fail($sformatf("credit_send_waiting: ACK accepted %0d cycles after DATA 62, outside 1 to 3", a_cyc - d_cyc));

    // ACK first by the bank-port rule
    expected = start;
    r = apply_ack(expected, a_rec, t_acc, model.cfg);
    model.count(r);
    if (r.has_rtx) want_rtx.push_back(r.rtx);
    if (r.has_cpl) want_cpl.push_back(r.cpl);
    r = apply_send(expected, d_rec, model.cfg);
    model.count(r);
    if (!same_records(seen_rtx, want_rtx) || !same_records(seen_cpl, want_cpl)) begin
      fail($sformatf("credit_send_waiting gap %0d: outputs differ from the ACK applied ahead of DATA 62", gap));
      foreach (seen_rtx[i]) note($sformatf("  seen %s", rtx_text(seen_rtx[i])));
      foreach (want_rtx[i]) note($sformatf("  expected %s", rtx_text(want_rtx[i])));
    end
    if (want_rtx.size() != 1 || want_rtx[0] !== 64'h8000_4103_0000_0001)
      fail("credit_send_waiting: the reference does not give credit 3 and limit 65 for PSN 1");
    debug_read(0, word, bitmap);
    diff = compare_state(expected, word, bitmap);
    if (diff != "") fail($sformatf("credit_send_waiting: debug read of conn 0:%s", diff));
    model.conns[0] = expected;
    deadline_known[0] = 0;
    manual[0] = 0;

    // a scheduler that keeps to the limit stops at una + 63
    limit = seen_rtx.size() > 0 ? seen_rtx[0][47:40] : 8'd0;
    psn = model.conns[0].una + 24'(model.conns[0].next_off);
    while (before_limit(psn, limit)) begin
      if (24'(psn - model.conns[0].una) > 24'd63) fail($sformatf("credit_send_waiting: limit %0d lets PSN %0d through", limit, psn));
      send_now(SEND_DATA, 0, psn);
      psn++;
    end
    wait_quiet();
    if (psn != model.conns[0].una + 24'd64) fail($sformatf("credit_send_waiting: the limit stopped the scheduler at PSN %0d", psn));
    check_conn(0);

    // one that reads the credit as a count sends una + 64, which is rejected
    send_now(SEND_DATA, 0, psn);
    wait_quiet();
    check_conn(0);
    ack_now(0, psn, 64'h0, 6);
    ack_now(8, 24'd1, 64'h0, 6);
    wait_quiet();
  endtask

  // CA_COUNT ABOVE CWND
  // Recovery cuts cwnd to 2, and the cumulative ACK that ends it adds 10
  // packets, of which one cwnd is taken. Later ACKs of 63 and 64 packets
  // carry the count past 64 and wrap its 8-bit sum.
  task automatic ca_count_above_cwnd(int conn);
    bit [127:0] word;
    bit [63:0]  bitmap;
    bit [23:0]  una;
    config_write(REG_INIT_CWND, 10);
    open_conn(conn, 24'd0);
    for (int i = 0; i < 10; i++) send_record(SEND_DATA, conn, 24'(i));
    wait_quiet();
    ack_now(conn, 24'd0, 64'h1FF, 9);
    wait_quiet();
    send_now(SEND_DATA, conn, 24'd0);
    ack_now(conn, 24'd10, 64'h0, 9);
    wait_quiet();
    debug_read(conn, word, bitmap);
    if (word[115:109] != 7'd8 || word[101:95] != 7'd3)
      fail($sformatf("ca_count_above_cwnd: ca_count %0d cwnd %0d, expected 8 and 3", word[115:109], word[101:95]));
    check_conn(conn);

    una = 24'd10;
    send_now(SEND_DATA, conn, una);
    ack_now(conn, una + 24'd1, 64'h0, 9);
    for (int k = 0; k < 3; k++) begin
      una = model.conns[conn].una;
      for (int i = model.conns[conn].next_off; i < 64; i++) send_record(SEND_DATA, conn, una + 24'(i));
      wait_quiet();
      ack_now(conn, una + 24'd64, 64'h0, 9);
      wait_quiet();
      check_conn(conn);
    end
    if (model.conns[conn].ca_count != 55 || model.conns[conn].cwnd != 7)
      fail($sformatf("ca_count_above_cwnd: reference ends at ca_count %0d cwnd %0d, expected 55 and 7",
                     model.conns[conn].ca_count, model.conns[conn].cwnd));
  endtask

  // CREDIT SPENT TWICE
  // In recovery with most of the window selectively acknowledged, two fast
  // retransmits each report 4 packets of room from next_off 60. The scheduler
  // sends 60 to 63 on the first, but their DATA records are applied only
  // after the second. Credit read as a count would let 64 to 67 through, which
  // are rejected and never sent again; the limit stops the scheduler at
  // una + 63. PSN 60 is then lost, comes back through a fast retransmit, and
  // the flow completes.
  task automatic wait_rtx(int conn, int seen, output bit [63:0] record);
    longint start = cycle;
    while (rtx_seen[conn].size() == seen && cycle - start < 2000) @(posedge core_clk);
    if (rtx_seen[conn].size() == seen) begin
      fail($sformatf("conn %0d: no retransmit record came", conn));
      record = '0;
    end else begin
      record = rtx_seen[conn][$].rec;
    end
  endtask

  task automatic credit_overlap(int conn);
    bit [63:0] sack = 64'h07FF_FFFF_FFFF_FFFF & ~(64'h1 << 3) & ~(64'h1 << 9);
    bit [31:0] rejected_before;
    bit [31:0] rejected_after;
    bit [63:0] record;
    bit [23:0] psn;
    bit [23:0] waiting[$];
    int        seen;
    int        credit_sum = 0;

    config_write(REG_INIT_CWND, 64);
    open_conn(conn, 24'd0);
    for (int i = 0; i < 60; i++) send_record(SEND_DATA, conn, 24'(i));
    wait_quiet();

    // PSNs 1 to 3 received: fast retransmit of 0, recovery with no room
    ack_now(conn, 24'd0, 64'h7, 10);
    wait_quiet();
    reg_read(REG_COUNTER0 + 12'h4, rejected_before);

    // all but 0, 4 and 10 received: fast retransmit of 4 with room for 4
    seen = rtx_seen[conn].size();
    ack_now(conn, 24'd0, sack, 10);
    wait_rtx(conn, seen, record);
    credit_sum += int'(record[38:32]);
    psn = model.conns[conn].una + 24'(model.conns[conn].next_off);
    while (before_limit(psn, record[47:40])) begin
      if (24'(psn - model.conns[conn].una) >= 24'd64) fail($sformatf("credit overlap: limit %0d lets PSN %0d through", record[47:40], psn));
      waiting.push_back(psn);
      psn++;
    end

    // the same ACK again asks for 10 before those DATA records are applied
    seen = rtx_seen[conn].size();
    ack_now(conn, 24'd0, sack, 10);
    wait_cycles(6);
    foreach (waiting[i]) send_record(SEND_DATA, conn, waiting[i]);
    wait_rtx(conn, seen, record);
    credit_sum += int'(record[38:32]);
    if (int'(waiting.size()) >= credit_sum)
      fail($sformatf("credit overlap: the two records give %0d of credit for %0d packets sent, so the case did not arise",
                     credit_sum, waiting.size()));
    if (before_limit(psn, record[47:40]))
      fail($sformatf("credit overlap: the second limit %0d lets PSN %0d through while PSNs up to %0d are on their way in",
                     record[47:40], psn, psn - 1));
    wait_quiet();

    // resends of 0, 4 and 10, and PSN 60 lost
    send_record(SEND_DATA, conn, 24'd0);
    send_record(SEND_DATA, conn, 24'd4);
    send_record(SEND_DATA, conn, 24'd10);
    wait_quiet();
    seen = rtx_seen[conn].size();
    ack_now(conn, 24'd60, 64'h7, 10);
    wait_rtx(conn, seen, record);
    if (record[63:62] != RTX_TYPE_FAST || record[23:0] != 24'd60)
      fail($sformatf("credit overlap: the loss of PSN 60 gave %s", rtx_text(record)));
    send_now(SEND_DATA, conn, record[23:0]);
    wait_quiet();
    ack_now(conn, 24'd64, 64'h0, 10);
    wait_quiet();

    reg_read(REG_COUNTER0 + 12'h4, rejected_after);
    if (rejected_after != rejected_before)
      fail($sformatf("credit overlap: %0d DATA records rejected", rejected_after - rejected_before));
    if (model.conns[conn].una != 24'd64 || model.conns[conn].bitmap != 0)
      fail($sformatf("credit overlap: the flow did not complete: %s", conn_text(model.conns[conn])));
    check_conn(conn);
  endtask

  // SEND CREDIT AND SACK
  task automatic test_sack_credit();
    int        c1 = 40;
    int        c2 = 41;
    int        c3 = 49;
    conn_t     c;
    int        count;
    bit [63:0] sack;
    config_write(REG_RTO_MIN, 2000);

    // slow start past 64 packets, scheduler keeping to the credit
    open_conn(c1, 24'hFFFF00);
    for (int round = 0; round < 7; round++) begin
      c = model.conns[c1];
      count = credit(c);
      for (int i = 0; i < count; i++) send_record(SEND_DATA, c1, c.una + 24'(c.next_off + i));
      wait_quiet();
      c = model.conns[c1];
      if (c.next_off == 64) begin
        send_now(SEND_DATA, c1, c.una + 24'd64);
        send_now(SEND_DATA, c1, c.una + 24'd65);
      end
      if (round % 2 == 0) begin
        ack_now(c1, c.una + 24'(c.next_off), 64'h0, 12);
      end else begin
        for (int i = 1; i <= c.next_off; i += 7) ack_record(c1, c.una + 24'(i), 64'h0, 12);
        ack_record(c1, c.una + 24'(c.next_off), 64'h0, 12);
      end
      wait_quiet();
      check_conn(c1);
    end

    // SACK-heavy window: holes at 0, 5 and 20
    config_write(REG_INIT_CWND, 64);
    open_conn(c2, 24'd5000);
    for (int i = 0; i < 64; i++) send_record(SEND_DATA, c2, 24'd5000 + 24'(i));
    wait_quiet();
    sack = ~64'h0;
    sack[63] = 1'b0;
    sack[4] = 1'b0;
    sack[19] = 1'b0;
    for (int i = 0; i < 4; i++) ack_now(c2, 24'd5000, sack, 30);
    send_now(SEND_DATA, c2, 24'd5064);
    send_now(SEND_DATA, c2, 24'd5000);
    send_now(SEND_DATA, c2, 24'd5005);
    wait_quiet();
    check_conn(c2);
    ack_now(c2, 24'd5005, sack >> 5, 30);
    ack_now(c2, 24'd5020, sack >> 20, 30);
    wait_quiet();
    check_conn(c2);
    ack_now(c2, 24'd5064, 64'h0, 30);
    for (int i = 0; i < 64; i++) send_record(SEND_DATA, c2, 24'd5064 + 24'(i));
    wait_quiet();
    ack_now(c2, 24'd5064 + 24'd64, 64'h0, 30);
    wait_quiet();
    check_conn(c2);

    // every pattern of a short window
    config_write(REG_INIT_CWND, 10);
    open_conn(c3, 24'd0);
    for (int pattern = 0; pattern < 64; pattern++) begin
      c = model.conns[c3];
      for (int i = c.next_off; i < 8; i++) send_record(SEND_DATA, c3, c.una + 24'(i));
      wait_quiet();
      c = model.conns[c3];
      ack_now(c3, c.una + 24'(pattern % 3), 64'(pattern), 5);
      ack_now(c3, model.conns[c3].una, 64'(pattern) | 64'h80, 5);
      wait_quiet();
      if (pattern % 8 == 7) check_conn(c3);
    end
    c = model.conns[c3];
    ack_now(c3, c.una + 24'(c.next_off), 64'h0, 5);

    // model counterexamples
    for (int gap = 1; gap <= 3; gap++) credit_send_waiting(gap);
    ca_count_above_cwnd(44);
    credit_overlap(57);

    // closed-loop flows with loss
    loss_percent = 12;
    close_percent = 0;
    illegal_percent = 1;
    dup_ack_percent = 60;
    for (int i = 0; i < 48; i++) traffic_join(100 + i * 9);
    traffic_on = 1;
    wait_cycles(25000);
    traffic_drain(80000);
    for (int i = 0; i < 4; i++) check_conn(100 + i * 9);
    if (fast_records == 0) fail("no fast retransmit happened");
  endtask

  // TIMERS

  task automatic timer_recovery(int conn);
    while (timeouts_seen[conn] < 2) @(posedge core_clk);
    wait_us(5);
    ack_q.push_back(ack_all(conn, 30));
    wait_us(3);
    send_record(SEND_DATA, conn, model.conns[conn].una + 24'(model.conns[conn].next_off));
    while (timeouts_seen[conn] < 3) @(posedge core_clk);
    wait_us(2);
    ack_q.push_back(ack_all(conn, 30));
  endtask

  task automatic request_response(int conn, int index);
    longint sent;
    int     early;
    open_conn(conn, 24'(index * 1000));
    wait_us(index);
    for (int i = 0; i < 6; i++) begin
      early = 3 - i;
      send_record(SEND_DATA, conn, model.conns[conn].una + 24'(model.conns[conn].next_off));
      sent = now_us;
      wait_us(2);
      ack_q.push_back(ack_all(conn, 14));
      wait_until_us(sent + 20 - early);
    end
    wait_us(2);
    ack_q.push_back(ack_all(conn, 14));
  endtask

  task automatic moved_deadline(int conn);
    open_conn(conn, 24'd10);
    send_record(SEND_DATA, conn, 24'd10);
    send_record(SEND_DATA, conn, 24'd11);
    wait_us(15);
    ack_q.push_back(make_ack(conn, 24'd11, 64'h0, send_time - 24'd10));
    while (timeouts_seen[conn] < 1) @(posedge core_clk);
    wait_us(2);
    ack_q.push_back(ack_all(conn, 30));
  endtask

  task automatic ack_after_timeouts(int first, int count, int needed);
    bit done[];
    int left = count;
    done = new[count];
    while (left > 0) begin
      for (int i = 0; i < count; i++) begin
        if (!done[i] && timeouts_seen[first + i] >= needed) begin
          ack_q.push_back(ack_all(first + i, 20));
          done[i] = 1;
          left--;
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_timers();
    bit [31:0] value;
    longint    start_us;
    longint    offset;
    fast_timers(32);
    config_write(REG_RETRY_LIMIT, 3);

    // backoff to failure, recovery, request and response, moved deadline
    for (int i = 0; i < 4; i++) begin
      open_conn(100 + i, 24'(i * 100));
      send_record(SEND_DATA, 100 + i, 24'(i * 100));
      if (i % 2 == 1) send_record(SEND_DATA, 100 + i, 24'(i * 100 + 1));
    end
    open_conn(110, 24'd0);
    send_record(SEND_DATA, 110, 24'd0);
    start_us = now_us;
    fork
      timer_recovery(110);
      request_response(120, 0);
      request_response(121, 1);
      request_response(122, 2);
      request_response(123, 3);
      request_response(124, 4);
      moved_deadline(130);
    join
    while (now_us < start_us + 320) @(posedge core_clk);
    for (int i = 0; i < 4; i++) begin
      if (failures_seen[100 + i] != 1 || timeouts_seen[100 + i] != 3)
        fail($sformatf("conn %0d: %0d timeouts and %0d failures, expected 3 and 1",
                       100 + i, timeouts_seen[100 + i], failures_seen[100 + i]));
      send_record(SEND_DATA, 100 + i, model.conns[100 + i].una);
      ack_record(100 + i, model.conns[100 + i].una, 64'h0, 1);
    end
    wait_quiet();
    for (int i = 120; i < 125; i++) if (timeouts_seen[i] != 0) fail($sformatf("request and response conn %0d timed out", i));
    check_conn(100);
    check_conn(110);
    check_conn(130);
    check_lag(lag_bound_us);

    // RTO_MAX wins when it is below RTO_MIN
    config_write(REG_RTO_MIN, 100);
    config_write(REG_RTO_MAX, 50);
    open_conn(131, 24'd0);
    send_now(SEND_DATA, 131, 24'd0);
    while (timeouts_seen[131] < 2) @(posedge core_clk);
    wait_us(2);
    ack_q.push_back(ack_all(131, 30));
    wait_quiet();
    check_conn(131);

    // RTO_MAX 0 gives an RTO and a filing floor of 1 us, so the timer fires
    // at every bucket
    config_write(REG_RTO_MIN, 20);
    config_write(REG_RTO_MAX, 0);
    open_conn(133, 24'd0);
    send_now(SEND_DATA, 133, 24'd0);
    start_us = last_send_us[133];
    while (timeouts_seen[133] < 2 && now_us < start_us + 40) @(posedge core_clk);
    if (timeouts_seen[133] < 2) fail($sformatf("conn 133 timed out %0d times in 40 us with RTO_MAX 0", timeouts_seen[133]));
    ack_q.push_back(ack_all(133, 30));
    wait_quiet();
    check_conn(133);
    config_write(REG_RTO_MAX, 8000);

    // backoff stops at 7, so RETRY_LIMIT 7 never fails a connection
    config_write(REG_RETRY_LIMIT, 7);
    config_write(REG_RTO_MAX, 40);
    open_conn(132, 24'd0);
    send_now(SEND_DATA, 132, 24'd0);
    while (timeouts_seen[132] < 9) @(posedge core_clk);
    wait_us(2);
    check_conn(132);
    if (failures_seen[132] != 0) fail("conn 132 failed with RETRY_LIMIT 7");
    ack_q.push_back(ack_all(132, 30));
    wait_quiet();
    check_conn(132);
    config_write(REG_RETRY_LIMIT, 3);
    config_write(REG_RTO_MAX, 8000);

    // cascades through the coarse wheel
    fast_timers(64);
    config_write(REG_RTO_MIN, 600);
    config_write(REG_RTO_MAX, 1000);
    for (int i = 0; i < 6; i++) begin
      open_conn(140 + i, 24'd0);
      send_now(SEND_DATA, 140 + i, 24'd0);
      wait_us(97);
    end
    ack_after_timeouts(140, 6, 2);
    wait_quiet();
    check_conn(140);
    check_conn(145);
    check_lag(lag_bound_us);

    // walker lag: more pops due than timer slots
    config_write(REG_RTO_MIN, 20);
    config_write(REG_RTO_MAX, 8000);
    config_write(REG_RETRY_LIMIT, 6);
    lag_bound_us = 400;
    w_spread_us = 400;
    for (int i = 0; i < 300; i++) send_record(SEND_OPEN, 500 + i, 24'(i));
    wait_quiet();
    for (int i = 0; i < 300; i++) send_record(SEND_DATA, 500 + i, 24'(i));
    ack_after_timeouts(500, 300, 1);
    wait_quiet(100000);
    reg_read(REG_LAG_MAX, value);
    note($sformatf("walker lag test: LAG_MAX %0d us, latest timeout %0d us after its due bound", value, late_vs_due_max));
    // Below the limit no tick was dropped, so the lag bounds every timeout.
    // At the limit the dropped ticks make timers later still.
    if (value > LAG_LIMIT) fail($sformatf("LAG_MAX %0d us exceeds %0d us", value, LAG_LIMIT));
    else if (value < LAG_LIMIT && late_vs_due_max > longint'(value) + 3)
      fail($sformatf("a timeout came %0d us after its due time, more than LAG_MAX %0d allows", late_vs_due_max, value));
    if (value > 0 && late_vs_due_max < 0 && value > 8)
      note("LAG_MAX shows lag that no timeout saw");
    measure_wheel_offset(offset);
    note($sformatf("W trails now by %0d us after the backlog", offset));
  endtask

  // FREE ORDERS
  // A connection in manual mode has its events captured. Its outcome is then
  // rebuilt for every legal order of a DATA (D), an ACK (A) and an optional
  // timeout pop (T), followed by a CLOSE, and must match one of them in its
  // outputs and in a debug read.
  bit [63:0] cand_rtx[$];
  bit [63:0] cand_cpl[$];
  conn_t     cand_state;
  int        cand_counts[NUM_COUNTERS];
  int        order_seen[string];

  function automatic void cand_note(result_t r);
    if (r.has_rtx) cand_rtx.push_back(r.rtx);
    if (r.has_cpl) cand_cpl.push_back(r.cpl);
    if (r.counter >= 0) cand_counts[r.counter]++;
    if (r.fast) cand_counts[RTX_FAST]++;
  endfunction

  function automatic bit build_candidate(int conn, conn_t start, bit [63:0] d_rec, bit [127:0] a_rec,
                                         bit [23:0] t_acc, bit ack_first, int t_pos);
    result_t r;
    cand_rtx.delete();
    cand_cpl.delete();
    foreach (cand_counts[i]) cand_counts[i] = 0;
    cand_state = start;
    for (int pos = 0; pos < 3; pos++) begin
      if (pos == t_pos) begin
        if (!cand_state.open || cand_state.bitmap == 0) return 0;
        r = apply_timeout(cand_state, conn, model.cfg);
        cand_note(r);
      end
      if (pos < 2) begin
        if ((pos == 0) != ack_first) r = apply_send(cand_state, d_rec, model.cfg);
        else r = apply_ack(cand_state, a_rec, t_acc, model.cfg);
        cand_note(r);
      end
    end
    r = apply_send(cand_state, make_send(SEND_CLOSE, conn, 0), model.cfg);
    cand_note(r);
    return 1;
  endfunction

  function automatic bit same_records(bit [63:0] seen[$], bit [63:0] built[$]);
    if (seen.size() != built.size()) return 0;
    foreach (seen[i]) if (seen[i] !== built[i]) return 0;
    return 1;
  endfunction

  // Resolves one manual connection and hands it back to the model.
  task automatic resolve_manual(int conn, conn_t start, bit allow_timeout);
    bit [63:0]  d_rec = '0;
    bit [127:0] a_rec = '0;
    bit [23:0]  t_acc = '0;
    bit [63:0]  seen_rtx[$];
    bit [63:0]  seen_cpl[$];
    longint     timeout_us = -1;
    bit [127:0] word;
    bit [63:0]  bitmap;
    bit         matched = 0;
    string      name;
    int         sends = 0;
    foreach (captured[i]) begin
      if (captured[i].conn != conn) continue;
      case (captured[i].kind)
        0: begin
          if (captured[i].rec[63:62] == SEND_DATA) d_rec = captured[i].rec[63:0];
          sends++;
        end
        1: begin
          a_rec = captured[i].rec;
          t_acc = captured[i].t_acc;
        end
        2: begin
          seen_rtx.push_back(captured[i].rec[63:0]);
          if (captured[i].rec[63:62] == RTX_TYPE_TIMEOUT) timeout_us = captured[i].us;
        end
        default: seen_cpl.push_back(captured[i].rec[63:0]);
      endcase
    end
    debug_read(conn, word, bitmap);
    for (int t_pos = -1; t_pos < 3 && !matched; t_pos++) begin
      if (t_pos >= 0 && !allow_timeout) continue;
      for (int ack_first = 0; ack_first < 2 && !matched; ack_first++) begin
        if (!build_candidate(conn, start, d_rec, a_rec, t_acc, ack_first[0], t_pos)) continue;
        if (!same_records(seen_rtx, cand_rtx) || !same_records(seen_cpl, cand_cpl)) continue;
        if (compare_state(cand_state, word, bitmap) != "") continue;
        matched = 1;
        name = ack_first ? "AD" : "DA";
        if (t_pos >= 0) name = {name.substr(0, t_pos - 1), "T", name.substr(t_pos, 1)};
        if (t_pos == 0) name = {"T", ack_first ? "AD" : "DA"};
        if (order_seen.exists(name)) order_seen[name]++;
        else order_seen[name] = 1;
        if (t_pos >= 0 && timeout_us < model.early_us[conn])
          fail($sformatf("conn %0d timed out at %0d us, before its deadline (earliest %0d us)", conn, timeout_us, model.early_us[conn]));
      end
    end
    if (!matched) begin
      fail($sformatf("conn %0d: no legal order explains %0d retransmit and %0d completion records and the state read back",
                     conn, seen_rtx.size(), seen_cpl.size()));
      foreach (seen_rtx[i]) note($sformatf("  seen %s", rtx_text(seen_rtx[i])));
      foreach (seen_cpl[i]) note($sformatf("  seen %s", cpl_text(seen_cpl[i])));
      void'(build_candidate(conn, start, d_rec, a_rec, t_acc, 0, -1));
      note($sformatf("  D A gives %s", conn_text(cand_state)));
      cand_state = start;
    end
    model.conns[conn] = cand_state;
    model.forget_place(conn);
    foreach (cand_counts[i]) model.counters[i] += cand_counts[i];
    deadline_known[conn] = 0;
    manual[conn] = 0;
  endtask

  task automatic check_tstate(int conn, int expected, string where);
    bit [127:0] word;
    bit [63:0]  bitmap;
    debug_read(conn, word, bitmap);
    if (int'(word[82:81]) != expected) fail($sformatf("conn %0d %s: tstate %0d, expected %0d", conn, where, word[82:81], expected));
    if (compare_state(model.conns[conn], word, bitmap) != "")
      fail($sformatf("debug read of conn %0d %s:%s", conn, where, compare_state(model.conns[conn], word, bitmap)));
  endtask

  // SAME CONNECTION AND SAME BANK
  task automatic r4_group(int first, int count, longint offsets[$], int lead);
    conn_t  start[];
    longint origin;
    bit     injected[];
    int     left = count;
    start = new[count];
    injected = new[count];
    for (int i = 0; i < count; i++) send_record(SEND_OPEN, first + i, 24'd0);
    wait_quiet();
    wait_until_us(now_us + 1);
    origin = cycle;
    for (int i = 0; i < count; i++) send_record(SEND_DATA, first + i, 24'd0);
    for (int i = 0; i < count; i++) send_record(SEND_DATA, first + i, 24'd1);
    wait_inputs();
    if (offsets.size() == 0) begin
      // calibration: where the timeouts land without interference
      for (int i = 0; i < count; i++) begin
        while (timeouts_seen[first + i] == 0) @(posedge core_clk);
      end
      r4_origin = origin;
      return;
    end
    wait_quiet();
    for (int i = 0; i < count; i++) begin
      start[i] = model.conns[first + i];
      manual[first + i] = 1;
    end
    while (left > 0) begin
      for (int i = 0; i < count; i++) begin
        if (!injected[i] && cycle >= origin + offsets[i] - lead) begin
          send_q.push_back(make_send(SEND_DATA, first + i, 24'd2));
          ack_q.push_back(make_ack(first + i, 24'd1, 64'h0, send_time - 24'd40));
          injected[i] = 1;
          left--;
        end
      end
      @(posedge core_clk);
    end
    wait_inputs();
    wait_us(3);
    for (int i = 0; i < count; i++) send_record(SEND_CLOSE, first + i, 24'd0);
    wait_inputs();
    wait_cycles(100);
    for (int i = 0; i < count; i++) resolve_manual(first + i, start[i], 1);
    captured.delete();
  endtask

  task automatic test_same_conn();
    int        s = 200;
    conn_t     c;
    longint    offsets[$];
    fast_timers(4);

    // one connection, one source, consecutive records
    open_conn(s, 24'd0);
    send_record(SEND_DATA, s, 24'd0);
    send_record(SEND_DATA, s, 24'd1);
    send_record(SEND_DATA, s, 24'd2);
    wait_quiet();
    ack_record(s, 24'd1, 64'h0, 10);
    ack_record(s, 24'd1, 64'h1, 10);
    ack_record(s, 24'd3, 64'h0, 10);
    wait_quiet();
    for (int i = 3; i < 11; i++) send_record(SEND_DATA, s, 24'(i));
    wait_quiet();
    ack_record(s, 24'd3, 64'h1, 11);
    ack_record(s, 24'd3, 64'h3, 11);
    ack_record(s, 24'd3, 64'h7, 11);
    ack_record(s, 24'd3, 64'hF, 11);
    ack_record(s, 24'd4, 64'h1F, 11);
    ack_record(s, 24'd4, 64'h3F, 11);
    wait_quiet();
    send_record(SEND_DATA, s, 24'd4);
    send_record(SEND_DATA, s, 24'd11);
    send_record(SEND_DATA, s, 24'd12);
    send_record(SEND_DATA, s, 24'd4);
    wait_quiet();
    ack_record(s, 24'd10, 64'h1, 9);
    ack_record(s, 24'd13, 64'h0, 9);
    wait_quiet();
    check_conn(s);

    // three connections of one bank, interleaved
    for (int i = 1; i < 4; i++) open_conn(s + 8 * i, 24'd0);
    for (int k = 0; k < 6; k++) for (int i = 1; i < 4; i++) send_record(SEND_DATA, s + 8 * i, 24'(k));
    wait_quiet();
    for (int k = 1; k < 7; k++) for (int i = 1; i < 4; i++) ack_record(s + 8 * i, 24'(k), 64'h0, 7);
    wait_quiet();
    for (int i = 1; i < 4; i++) check_conn(s + 8 * i);

    // a DATA and an ACK of one connection accepted together: the send's
    // slot comes first in a frame, but the frame boundary is not visible at
    // the ports, so either order is accepted
    config_write(REG_RTO_MIN, 400);
    for (int i = 0; i < 8; i++) begin
      open_conn(300 + i, 24'd50);
      send_record(SEND_DATA, 300 + i, 24'd50);
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      conn_t first_state = model.conns[300 + i];
      manual[300 + i] = 1;
      send_q.push_back(make_send(SEND_DATA, 300 + i, 24'd51));
      wait_cycles(i % 3);
      ack_q.push_back(make_ack(300 + i, 24'd52, 64'h0, send_time - 24'd3));
      wait_inputs();
      send_record(SEND_CLOSE, 300 + i, 24'd0);
      wait_inputs();
      wait_cycles(60);
      resolve_manual(300 + i, first_state, 0);
      captured.delete();
    end
    config_write(REG_RTO_MIN, 20);

    // R5: two and three DATA in consecutive frames on idle timers, and three
    // DATA that each find the bitmap empty, filed with others in one bucket.
    // The pops of a bucket may come in any order; each connection is checked
    // on its own.
    for (int i = 0; i < 23; i++) send_record(SEND_OPEN, 600 + i, 24'd0);
    send_record(SEND_DATA, 602, 24'd0);
    send_record(SEND_DATA, 602, 24'd1);
    send_record(SEND_DATA, 602, 24'd2);
    wait_quiet();
    ack_now(602, 24'd0, 64'h1, 5);
    ack_now(602, 24'd0, 64'h3, 5);
    ack_now(602, 24'd1, 64'h1, 5);
    wait_quiet();
    if (model.conns[602].bitmap != 0 || model.conns[602].next_off != 2) fail("R5 setup did not leave an empty bitmap");
    wait_us(30);
    check_tstate(602, 0, "after its timer went idle");
    wait_until_us(now_us + 1);
    send_record(SEND_DATA, 600, 24'd0);
    send_record(SEND_DATA, 600, 24'd1);
    send_record(SEND_DATA, 600, 24'd2);
    send_record(SEND_DATA, 601, 24'd0);
    send_record(SEND_DATA, 601, 24'd1);
    send_record(SEND_DATA, 602, 24'd1);
    send_record(SEND_DATA, 602, 24'd2);
    send_record(SEND_DATA, 602, 24'd3);
    for (int i = 3; i < 23; i++) send_record(SEND_DATA, 600 + i, 24'd0);
    ack_after_timeouts(600, 23, 1);
    wait_quiet();
    wait_us(45);
    for (int i = 0; i < 23; i++)
      if (timeouts_seen[600 + i] != 1) fail($sformatf("R5: conn %0d timed out %0d times in its bucket", 600 + i, timeouts_seen[600 + i]));

    // R4: timeout, DATA and ACK of one connection in consecutive slots. The
    // calibration group shows where the pops fall; each later group puts the
    // DATA and ACK a little earlier or later around that point.
    offsets.delete();
    r4_group(400, 6, offsets, 0);
    wait_quiet();
    for (int i = 400; i < 406; i++) ack_q.push_back(ack_all(i, 20));
    wait_quiet();
    for (int i = 0; i < 6; i++) offsets.push_back(r4_fire[i] - r4_origin);
    for (int g = 0; g < 10; g++) r4_group(410 + 6 * g, 6, offsets, 2 * g - 4);
    foreach (order_seen[name]) note($sformatf("order %s seen %0d times", name, order_seen[name]));
    if (!order_seen.exists("TDA") && !order_seen.exists("TAD")) fail("R4: no group put the timeout right before the DATA and ACK");

    // OPEN and CLOSE on filed connections
    open_conn(650, 24'd0);
    send_now(SEND_DATA, 650, 24'd0);
    wait_quiet();
    send_now(SEND_CLOSE, 650, 24'd0);
    wait_quiet();
    check_tstate(650, 2, "closed while filed");
    wait_us(30);
    check_tstate(650, 0, "after the walker reached it");
    open_conn(650, 24'd7);
    send_now(SEND_DATA, 650, 24'd7);
    open_conn(651, 24'd0);
    send_now(SEND_DATA, 651, 24'd0);
    wait_us(10);
    open_conn(651, 24'd500);
    wait_us(2);
    send_now(SEND_DATA, 651, 24'd500);
    wait_quiet();
    check_tstate(651, 2, "opened again while filed");
    ack_after_timeouts(650, 2, 1);
    wait_quiet();
  endtask

  // BACKPRESSURE
  longint send_blocked = 0;
  longint ack_blocked = 0;

  always @(sample) begin
    if (core_rst_n && cycle >= ports_closed_until) begin
      if (send_valid && !send_ready) send_blocked++;
      if (ack_valid && !ack_ready) ack_blocked++;
    end
  end

  task automatic walker_tracker();
    bit [31:0] value;
    longint    start;
    longint    walker;
    bit [13:0] last;
    bit [13:0] behind;
    reg_read(REG_WALKER, value);
    behind = 14'(now_us) - value[13:0];
    walker = (behind > 14'd16000) ? now_us + longint'(14'(value[13:0] - 14'(now_us))) : now_us - longint'(behind);
    last = value[13:0];
    while (w_tracker_on) begin
      start = cycle;
      reg_read(REG_WALKER, value);
      walker += longint'(14'(value[13:0] - last));
      last = value[13:0];
      w_last = walker;
      // Leaves the bus free for a moment, so other accesses get their turn.
      repeat (3) @(posedge fab_clk);
      while (early_checks.size() > 0 && early_checks[0].cyc < start) begin
        if (walker < early_checks[0].need)
          fail($sformatf("conn %0d timed out with the walker at or below %0d us, before its deadline %0d us",
                         early_checks[0].conn, walker, early_checks[0].need));
        void'(early_checks.pop_front());
      end
    end
  endtask

  task automatic test_backpressure();
    longint    start;
    longint    sends_before;
    longint    stall_cycles;
    int        stall_us = 16500;
    int        h = 1200;
    int        h_step = 0;
    int        t_next = 0;
    longint    stall_start_us;
    longint    offset;
    bit [31:0] value;
    void'($value$plusargs("stall_us=%d", stall_us));

    // random readiness under closed-loop traffic
    config_write(REG_RTO_MIN, 3000);
    traffic_strict = 1;
    rtx_ready_percent = 40;
    cpl_ready_percent = 60;
    loss_percent = 8;
    for (int i = 0; i < 64; i++) traffic_join(800 + i * 3);
    traffic_on = 1;
    wait_cycles(12000);
    note("backpressure: stalls");
    start = ack_blocked;
    rtx_hold_low = 1;
    wait_cycles(2500);
    rtx_hold_low = 0;
    if (ack_blocked - start < 1500) fail("the ACK port kept accepting while rtx_ready was low");
    start = ack_blocked;
    cpl_hold_low = 1;
    wait_cycles(2500);
    cpl_hold_low = 0;
    if (ack_blocked - start < 1500) fail("the ACK port kept accepting while cpl_ready was low");
    wait_cycles(4000);
    note("backpressure: drain");
    rtx_ready_percent = 100;
    cpl_ready_percent = 100;
    traffic_drain(80000);
    note("backpressure: one bank");
    traffic_clear();
    traffic_strict = 0;

    // sends to one bank back to back
    for (int i = 0; i < 24; i++) send_record(SEND_OPEN, 1600 + 8 * i, 24'd0);
    wait_quiet();
    start = send_blocked;
    for (int i = 0; i < 24; i++) send_record(SEND_DATA, 1600 + 8 * i, 24'd0);
    wait_quiet();
    if (send_blocked - start < 10) fail("send_ready never fell for sends to one bank");
    for (int i = 0; i < 24; i++) ack_q.push_back(ack_all(1600 + 8 * i, 9));
    wait_quiet();

    // R7: cpl_ready low for longer than the wheel's range
    fast_timers(64);
    config_write(REG_RTO_MIN, 3000);
    late_check = 0;
    lag_bound_us = 20000;
    w_tracker_on = 1;
    fork
      walker_tracker();
    join_none
    wait_cycles(200);
    note("backpressure: completion stall");
    for (int i = 0; i < 16; i++) open_conn(1000 + i, 24'd0);
    for (int i = 0; i < 32; i++) begin
      open_conn(1100 + i, 24'd0);
      send_record(SEND_DATA, 1100 + i, 24'd0);
      send_record(SEND_DATA, 1100 + i, 24'd1);
    end
    wait_quiet();
    cpl_hold_low = 1;
    for (int i = 0; i < 32; i++) ack_q.push_back(make_ack(1100 + i, 24'd2, 64'h0, send_time - 24'd4));
    wait_cycles(600);
    if (ack_q.size() == 0) fail("the completion queue never filled");

    start = cycle;
    stall_start_us = now_us;
    sends_before = sends_accepted;
    config_write(REG_RTO_MIN, 20);
    while (now_us < stall_start_us + stall_us) begin
      while (send_q.size() < 2) begin
        if (t_next < 16 && now_us > stall_start_us + 3000 + 700 * t_next) begin
          send_q.push_back(make_send(SEND_DATA, 1000 + t_next, 24'd0));
          t_next++;
        end else begin
          send_q.push_back(make_send((h_step == 0) ? SEND_OPEN : (h_step == 1) ? SEND_DATA : SEND_CLOSE, h, 24'd0));
          h_step++;
          if (h_step == 3) begin
            h_step = 0;
            h = (h + 1 < CONNS) ? h + 1 : 1200;
          end
        end
      end
      @(posedge core_clk);
    end
    stall_cycles = cycle - start;
    note($sformatf("completion stall of %0d cycles: %0d sends accepted", stall_cycles, sends_accepted - sends_before));
    if ((sends_accepted - sends_before) * 3 < stall_cycles * 95 / 100)
      fail($sformatf("sends slowed during the completion stall: %0d in %0d cycles", sends_accepted - sends_before, stall_cycles));
    for (int i = 0; i < 16; i++) if (timeouts_seen[1000 + i] > 0) fail($sformatf("conn %0d timed out while the walker was blocked", 1000 + i));
    reg_read(REG_LAG_MAX, value);
    note($sformatf("LAG_MAX %0d us during the stall", value));
    if (value != LAG_LIMIT) fail($sformatf("LAG_MAX %0d us after a stall of %0d us, expected the limit of %0d us", value, stall_us, LAG_LIMIT));
    cpl_hold_low = 0;
    wait_quiet(100000);
    ack_after_timeouts(1000, t_next, 1);
    wait_quiet(100000);
    if (h_step != 0) send_record(SEND_CLOSE, h, 24'd0);
    wait_quiet();
    w_tracker_on = 0;
    wait_cycles(200);
    if (early_checks.size() > 0) note($sformatf("%0d timeouts had no walker sample after them", early_checks.size()));
    lag_bound_us = 2;
    measure_wheel_offset(offset);
    note($sformatf("W trails now by %0d us after the stall", offset));
  endtask

  // WHEEL TIME
  // Time runs fast in these cases, within the timer slot budget for a few
  // connections: at 16 times the reset TIME_INC a microsecond is about 56
  // cycles or 18 timer slots, and at 64 times about 14 cycles or 4 slots,
  // against the walker's 2 for an empty bucket.

  // EXACT CASES
  // W = now - offset exactly: NOW, WALKER and NOW again are read until no
  // tick falls between the two NOW reads. The walker must be at rest.
  task automatic measure_exact_offset();
    bit [31:0] now_first;
    bit [31:0] walker;
    bit [31:0] now_second;
    int        tries = 0;
    do begin
      reg_read(REG_NOW, now_first);
      reg_read(REG_WALKER, walker);
      reg_read(REG_NOW, now_second);
      tries++;
    end while (now_first != now_second && tries < 8);
    if (now_first != now_second) fail("no NOW, WALKER, NOW reads without a tick between them");
    w_offset_us = longint'(14'(now_first[13:0] - walker[13:0]));
    w_spread_us = 0;
  endtask

  task automatic exact_wheel(bit on);
    if (on) measure_exact_offset();
    else w_spread_us = 1;
    wheel_exact = on;
    model.exact = on;
    walk_log = on;
  endtask

  // Waits for now to step, so that events queued next apply in that microsecond.
  task automatic next_tick();
    longint start = now_us;
    while (now_us == start) @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic tick_at(longint us);
    wait_until_us(us - 1);
    next_tick();
    if (now_us != us) fail($sformatf("exact case: now is %0d us, expected %0d us", now_us, us));
  endtask

  // The events queued since the tick, and the filings they start, must be
  // done before the next one, or W at them is not known.
  task automatic end_of_tick(longint us, string what);
    wait_inputs();
    wait_cycles(APPLY_CYCLES + 60);
    if (now_us != us) fail($sformatf("%s: the events of %0d us applied after the next tick", what, us));
  endtask

  task automatic wait_timeouts(int conn, int count, longint until_us, string what);
    while (timeouts_seen[conn] < count && now_us < until_us) @(posedge core_clk);
    if (timeouts_seen[conn] < count)
      fail($sformatf("%s: conn %0d timed out %0d times by %0d us, expected %0d", what, conn, timeouts_seen[conn], now_us, count));
  endtask

  // The walk at which the model has the next pop of the connection fire,
  // and whether it fails the connection.
  function automatic void expect_walk(int conn);
    longint lo;
    longint hi;
    int     backoff = model.conns[conn].backoff;
    bit     failed = ((backoff == 7) ? 7 : backoff + 1) > model.cfg.retry_limit;
    if (!model.fire_range(conn, lo, hi) || lo != hi)
      fail($sformatf("conn %0d: the model has no exact walk (place %0d, W %0d to %0d)", conn, model.place[conn], lo, hi));
    walks_expected.push_back('{lo, conn, failed});
  endfunction

  function automatic longint walk_key(walk_t walk);
    return walk.bucket * 4096 + longint'(walk.conn) * 2 + longint'(walk.failed);
  endfunction

  function automatic string walk_text(longint key, longint origin);
    return $sformatf("%s of conn %0d at bucket %0d (%0d us into the case)", key[0] ? "failure" : "timeout",
                     (key / 2) % 2048, key / 4096, key / 4096 - origin);
  endfunction

  // Compares the timer records of each walk with the model's as sets, so
  // the order of pops within a bucket is free.
  function automatic void check_walks(string what, longint origin);
    longint seen[$];
    longint expected[$];
    int     i = 0;
    int     j = 0;
    foreach (walks_seen[n]) seen.push_back(walk_key(walks_seen[n]));
    foreach (walks_expected[n]) expected.push_back(walk_key(walks_expected[n]));
    seen.sort();
    expected.sort();
    if (expected.size() == 0) fail($sformatf("%s: no walk expected", what));
    while (i < seen.size() || j < expected.size()) begin
      if (j >= expected.size() || (i < seen.size() && seen[i] < expected[j])) begin
        fail($sformatf("%s: %s, which the model does not expect", what, walk_text(seen[i], origin)));
        i++;
      end else if (i >= seen.size() || expected[j] < seen[i]) begin
        fail($sformatf("%s: no %s", what, walk_text(expected[j], origin)));
        j++;
      end else begin
        i++;
        j++;
      end
    end
    for (int k = 0; k < expected.size(); ) begin
      longint bucket = expected[k] / 4096;
      int     pops = 0;
      int     failures = 0;
      while (k < expected.size() && expected[k] / 4096 == bucket) begin
        pops++;
        failures += int'(expected[k][0]);
        k++;
      end
      note($sformatf("%s: walk of the bucket %0d us into the case, expected timeout records %0d, failure records %0d",
                     what, bucket - origin, pops - failures, failures));
    end
    walks_seen.delete();
    walks_expected.delete();
  endfunction

  // SEVERAL CONNECTIONS IN ONE BUCKET
  // Fourteen connections are filed in the bucket 60 us after the start, four
  // of them in bank 0, so the walk takes bank waits. Ten time out, one at the
  // retry limit fails, one whose deadline an ACK moved 5 us later is filed
  // again and times out at that bucket, one emptied and one closed go idle.
  // The timer records of each walk must be the model's, in any order.
  task automatic one_bucket();
    int     failing = 1500;
    int     moved = 1512;
    int     emptied = 1513;
    int     closed = 1514;
    int     fresh[$] = '{1504, 1505, 1506, 1507, 1508, 1509, 1510, 1511, 1520, 1528};
    longint start;

    fast_timers(4);
    config_write(REG_RETRY_LIMIT, 1);
    open_conn(failing, 24'd0);
    open_conn(moved, 24'd0);
    open_conn(emptied, 24'd0);
    open_conn(closed, 24'd0);
    foreach (fresh[i]) open_conn(fresh[i], 24'd0);
    wait_quiet();
    exact_wheel(1);

    // the failing connection times out at 20 us and fails at 60 us
    next_tick();
    start = now_us;
    send_record(SEND_DATA, failing, 24'd0);
    end_of_tick(start, "one bucket");
    expect_walk(failing);
    wait_timeouts(failing, 1, start + 30, "one bucket");
    expect_walk(failing);

    // the rest of the bucket
    tick_at(start + 40);
    foreach (fresh[i]) send_record(SEND_DATA, fresh[i], 24'd0);
    send_record(SEND_DATA, moved, 24'd0);
    send_record(SEND_DATA, moved, 24'd1);
    send_record(SEND_DATA, emptied, 24'd0);
    send_record(SEND_DATA, closed, 24'd0);
    end_of_tick(start + 40, "one bucket");
    tick_at(start + 45);
    ack_record(moved, 24'd1, 64'h0, 8);
    ack_record(emptied, 24'd1, 64'h0, 8);
    send_record(SEND_CLOSE, closed, 24'd0);
    end_of_tick(start + 45, "one bucket");
    foreach (fresh[i]) expect_walk(fresh[i]);
    expect_walk(moved);

    // stop the second timeouts
    foreach (fresh[i]) wait_timeouts(fresh[i], 1, start + 62, "one bucket");
    foreach (fresh[i]) ack_q.push_back(ack_all(fresh[i], 20));
    wait_timeouts(moved, 1, start + 67, "one bucket");
    ack_q.push_back(ack_all(moved, 20));
    wait_quiet();
    if (failures_seen[failing] != 1) fail($sformatf("one bucket: conn %0d failed %0d times, expected once", failing, failures_seen[failing]));
    check_walks("one bucket", start - w_offset_us);
    check_tstate(failing, 0, "after it failed");
    check_tstate(emptied, 0, "after the walk");
    check_tstate(closed, 0, "after the walk");
    check_tstate(moved, 2, "after its timeout");
    exact_wheel(0);
  endtask

  // LOWERED FILING FLOOR
  // With RTO_MIN at 200 us, three connections send at the start and are
  // filed 200 buckets ahead, one of them for a deadline 350 us ahead. RTO_MIN
  // then falls to 20 us, and ACKs at 30 and 100 us set deadlines of 50 and
  // 120 us. Both timers stay in the bucket of 200 us and fire there, late,
  // and once only: their next timeouts are filed with the new floor and come
  // at their deadlines. The 350 us timer is filed again with the new floor
  // and fires at its deadline, and a timer started after the write fires
  // 20 us after it. A floor of 300 us then files a timer in a coarse bucket,
  // which fires at the cascade once the floor is back at 20 us. Last, RTO_MAX
  // lowers the floor from 200 to 60 us.
  task automatic floor_falls();
    int     late_first = 1536;
    int     late_second = 1537;
    int     far = 1538;
    int     after_write = 1539;
    int     late_max = 1544;
    int     after_max = 1545;
    int     late_coarse = 1552;
    longint start;
    longint cascade;

    fast_timers(4);
    config_write(REG_RETRY_LIMIT, 3);
    config_write(REG_RTO_MIN, 200);
    config_write(REG_INIT_SRTT, 2000);
    config_write(REG_INIT_RTTVAR, 200);
    open_conn(far, 24'd0);
    fast_timers(4);
    open_conn(late_first, 24'd0);
    open_conn(late_second, 24'd0);
    open_conn(after_write, 24'd0);
    open_conn(late_max, 24'd0);
    open_conn(after_max, 24'd0);
    open_conn(late_coarse, 24'd0);
    wait_quiet();
    if (rto_base(model.conns[far], model.cfg) != 350) fail("lowered floor: the far connection's RTO is not 350 us");
    exact_wheel(1);

    // RTO_MIN
    next_tick();
    start = now_us;
    send_record(SEND_DATA, late_first, 24'd0);
    send_record(SEND_DATA, late_first, 24'd1);
    send_record(SEND_DATA, late_second, 24'd0);
    send_record(SEND_DATA, late_second, 24'd1);
    send_record(SEND_DATA, far, 24'd0);
    end_of_tick(start, "lowered RTO_MIN");
    wait_until_us(start + 10);
    config_write(REG_RTO_MIN, 20);
    tick_at(start + 30);
    ack_record(late_first, 24'd1, 64'h0, 8);
    send_record(SEND_DATA, after_write, 24'd0);
    end_of_tick(start + 30, "lowered RTO_MIN");
    expect_walk(late_first);
    expect_walk(after_write);
    wait_timeouts(after_write, 1, start + 55, "lowered RTO_MIN");
    ack_q.push_back(ack_all(after_write, 20));
    tick_at(start + 100);
    ack_record(late_second, 24'd1, 64'h0, 8);
    end_of_tick(start + 100, "lowered RTO_MIN");
    expect_walk(late_second);
    expect_walk(far);
    wait_timeouts(late_first, 1, start + 205, "lowered RTO_MIN");
    wait_timeouts(late_second, 1, start + 205, "lowered RTO_MIN");
    expect_walk(late_first);
    expect_walk(late_second);
    wait_timeouts(late_first, 2, start + 260, "lowered RTO_MIN");
    wait_timeouts(late_second, 2, start + 260, "lowered RTO_MIN");
    ack_q.push_back(ack_all(late_first, 20));
    ack_q.push_back(ack_all(late_second, 20));
    wait_timeouts(far, 1, start + 355, "lowered RTO_MIN");
    ack_q.push_back(ack_all(far, 20));
    wait_quiet();
    check_walks("lowered RTO_MIN", start - w_offset_us);
    check_conn(late_first);
    check_conn(far);

    // coarse bucket
    config_write(REG_RTO_MIN, 300);
    next_tick();
    start = now_us;
    send_record(SEND_DATA, late_coarse, 24'd0);
    send_record(SEND_DATA, late_coarse, 24'd1);
    end_of_tick(start, "coarse bucket");
    cascade = start - w_offset_us + 300;
    cascade = cascade - cascade % 256 + w_offset_us;
    note($sformatf("coarse bucket: filed 300 us ahead, the cascade of its coarse bucket comes %0d us into the case", cascade - start));
    wait_until_us(start + 5);
    config_write(REG_RTO_MIN, 20);
    tick_at(start + 10);
    ack_record(late_coarse, 24'd1, 64'h0, 8);
    end_of_tick(start + 10, "coarse bucket");
    expect_walk(late_coarse);
    wait_timeouts(late_coarse, 1, cascade + 5, "coarse bucket");
    expect_walk(late_coarse);
    wait_timeouts(late_coarse, 2, cascade + 60, "coarse bucket");
    ack_q.push_back(ack_all(late_coarse, 20));
    wait_quiet();
    check_walks("coarse bucket", start - w_offset_us);

    // RTO_MAX
    config_write(REG_RTO_MIN, 200);
    next_tick();
    start = now_us;
    send_record(SEND_DATA, late_max, 24'd0);
    send_record(SEND_DATA, late_max, 24'd1);
    end_of_tick(start, "lowered RTO_MAX");
    wait_until_us(start + 10);
    config_write(REG_RTO_MAX, 60);
    tick_at(start + 20);
    ack_record(late_max, 24'd1, 64'h0, 8);
    send_record(SEND_DATA, after_max, 24'd0);
    end_of_tick(start + 20, "lowered RTO_MAX");
    expect_walk(late_max);
    expect_walk(after_max);
    wait_timeouts(after_max, 1, start + 85, "lowered RTO_MAX");
    ack_q.push_back(ack_all(after_max, 20));
    wait_timeouts(late_max, 1, start + 205, "lowered RTO_MAX");
    expect_walk(late_max);
    wait_timeouts(late_max, 2, start + 265, "lowered RTO_MAX");
    ack_q.push_back(ack_all(late_max, 20));
    wait_quiet();
    check_walks("lowered RTO_MAX", start - w_offset_us);
    check_conn(late_max);
    exact_wheel(0);
    config_write(REG_RTO_MIN, 20);
    config_write(REG_RTO_MAX, 8000);
    config_write(REG_RETRY_LIMIT, 6);
  endtask

  // WALKER HELD
  // rtx_ready stays low for 1 ms, so credit records fill the retransmit queue
  // and the walker stops. A connection filed just before the hold fires once
  // it ends, late by the hold. Another sends its first packet at the end of
  // the hold. Its deadline counts from W, which stopped 32 us ahead of the
  // walker, so as the walker catches up its first timeout still comes no
  // earlier than its RTO less one bucket after the send, and each later one
  // no earlier than rto(b) less one bucket after the one before. The fillers
  // have RTOs of 8 ms, so none of them times out while its ACK waits.
  task automatic walker_hold();
    int        filed_conn = 1300;
    int        fresh_conn = 1301;
    int        first_filler = 1310;
    int        fillers = 24;
    int        hold_us = 1000;
    longint    hold_start_us;
    longint    release_us;
    longint    sent_us;
    longint    fire_us;
    longint    offset;
    int        taken;
    bit [31:0] value;
    bit [31:0] walker;
    bit [31:0] now_reg;

    config_write(REG_INIT_SRTT, 40000);
    config_write(REG_INIT_RTTVAR, 10000);
    for (int i = 0; i < fillers; i++) send_record(SEND_OPEN, first_filler + i, 24'd0);
    for (int i = 0; i < fillers; i++) send_record(SEND_DATA, first_filler + i, 24'd0);
    wait_quiet();
    fast_timers(16);
    config_write(REG_RETRY_LIMIT, 6);
    open_conn(filed_conn, 24'd0);
    open_conn(fresh_conn, 24'd0);
    wait_quiet();

    // the hold
    send_now(SEND_DATA, filed_conn, 24'd0);
    rtx_hold_low = 1;
    hold_start_us = now_us;
    late_check = 0;
    lag_bound_us = hold_us + 100;
    w_spread_us = hold_us + 100;
    for (int i = 0; i < fillers; i++) ack_q.push_back(ack_all(first_filler + i, 20));
    wait_cycles(400);
    if (ack_q.size() == 0) fail("walker hold: the retransmit queue never filled");
    wait_until_us(hold_start_us + hold_us - 3);
    reg_read(REG_LAG_MAX, value);
    reg_read(REG_WALKER, walker);
    reg_read(REG_NOW, now_reg);
    note($sformatf("walker hold: LAG_MAX %0d us, WALKER %0d, NOW %0d", value, walker, now_reg));
    if (value != LAG_LIMIT) fail($sformatf("walker hold: LAG_MAX %0d us during the hold, expected %0d us", value, LAG_LIMIT));
    if (14'(now_reg[13:0] - walker[13:0]) < 14'(hold_us - 20)) fail("walker hold: the walker kept moving");

    // first packet at the end of the hold, while ACKs wait at their port
    send_record(SEND_DATA, fresh_conn, 24'd0);
    wait_sends();
    sent_us = last_send_us[fresh_conn];
    wait_cycles(60);
    rtx_hold_low = 0;
    release_us = now_us;

    // the timer filed before the hold
    while (timeouts_seen[filed_conn] == 0 && now_us < release_us + 200) @(posedge core_clk);
    if (timeouts_seen[filed_conn] == 0) begin
      fail($sformatf("walker hold: conn %0d, filed before the hold, did not time out by %0d us after it", filed_conn, now_us - release_us));
    end else begin
      fire_us = rtx_seen[filed_conn][$].us;
      note($sformatf("walker hold: conn %0d timed out %0d us after the hold, %0d us after its send",
                     filed_conn, fire_us - release_us, fire_us - last_send_us[filed_conn]));
      if (fire_us > release_us + LAG_LIMIT)
        fail($sformatf("walker hold: conn %0d timed out %0d us after the hold ended, more than the lag limit", filed_conn, fire_us - release_us));
    end
    ack_q.push_back(ack_all(filed_conn, 20));
    late_check = 1;
    lag_bound_us = LAG_LIMIT + 2;

    // the connection that started at the end of the hold
    taken = 0;
    fire_us = sent_us;
    while (timeouts_seen[fresh_conn] < 3 && failures_seen[fresh_conn] == 0 && now_us < sent_us + 400) begin
      @(posedge core_clk);
      while (taken < rtx_seen[fresh_conn].size()) begin
        longint shown = rtx_seen[fresh_conn][taken].us;
        int     rto = rto_backoff(model.conns[fresh_conn], model.cfg, taken);
        note($sformatf("walker hold: conn %0d timeout %0d at %0d us, %0d us after %s", fresh_conn, taken + 1,
                       shown - sent_us, shown - fire_us, taken == 0 ? "its send" : "the last"));
        if (taken == 0 && shown < sent_us + rto - 1)
          fail($sformatf("walker hold: conn %0d timed out %0d us after its first packet, sent at the end of the hold, before its RTO of %0d us",
                         fresh_conn, shown - sent_us, rto));
        if (taken > 0 && shown < fire_us + rto - 2)
          fail($sformatf("walker hold: conn %0d timed out %0d us after its last timeout, before rto(%0d) of %0d us",
                         fresh_conn, shown - fire_us, taken, rto));
        fire_us = shown;
        taken++;
      end
    end
    if (failures_seen[fresh_conn] > 0) fail($sformatf("walker hold: conn %0d failed after %0d timeouts", fresh_conn, timeouts_seen[fresh_conn]));
    else if (timeouts_seen[fresh_conn] < 3) fail($sformatf("walker hold: conn %0d timed out %0d times, expected 3", fresh_conn, timeouts_seen[fresh_conn]));
    if (model.may_time_out(fresh_conn)) ack_q.push_back(ack_all(fresh_conn, 20));
    wait_quiet();

    // W trails now by the ticks dropped during the hold
    wait_us(5);
    measure_wheel_offset(offset);
    note($sformatf("walker hold: W trails now by %0d us after a hold of %0d us", offset, release_us - hold_start_us));
    if (offset < release_us - hold_start_us - LAG_LIMIT - 8 || offset > release_us - hold_start_us - LAG_LIMIT + 2)
      fail($sformatf("walker hold: WALKER trails NOW by %0d us at rest after a hold of %0d us, expected the hold less %0d us",
                     offset, release_us - hold_start_us, LAG_LIMIT));
    lag_bound_us = 2;
    check_conn(filed_conn);
    check_conn(fresh_conn);
  endtask

  // RTO FALLING AFTER FILING
  // A connection starts with an RTO of 1,000 us, so its first packet sets a
  // deadline far ahead. A request and response exchange then brings rto_base
  // down to RTO_MIN while the timer stays filed. The next packet is lost and
  // must time out within the lag and one bucket of its own deadline, not at
  // the bucket that the first deadline would have chosen.
  task automatic rto_falls();
    int        conn = 1340;
    int        rounds = 0;
    int        rto;
    longint    start_us;
    longint    sent_us;
    longint    fire_us;
    bit [23:0] psn;

    fast_timers(16);
    config_write(REG_INIT_SRTT, 4000);
    config_write(REG_INIT_RTTVAR, 1000);
    open_conn(conn, 24'd0);
    if (rto_base(model.conns[conn], model.cfg) != 1000) fail("RTO falling: the first RTO is not 1,000 us");
    start_us = now_us;
    while (rto_base(model.conns[conn], model.cfg) > model.cfg.rto_min && rounds < 200) begin
      psn = model.conns[conn].una + 24'(model.conns[conn].next_off);
      send_now(SEND_DATA, conn, psn);
      wait_cycles(20);
      ack_now(conn, psn + 24'd1, 64'h0, 8);
      wait_cycles(20);
      rounds++;
    end
    note($sformatf("RTO falling: %0d exchanges in %0d us brought rto_base to %0d us", rounds,
                   now_us - start_us, rto_base(model.conns[conn], model.cfg)));

    // the lost packet
    rto = rto_base(model.conns[conn], model.cfg);
    psn = model.conns[conn].una + 24'(model.conns[conn].next_off);
    send_now(SEND_DATA, conn, psn);
    sent_us = last_send_us[conn];
    while (timeouts_seen[conn] == 0 && now_us < sent_us + 1500) @(posedge core_clk);
    if (timeouts_seen[conn] == 0) begin
      fail($sformatf("RTO falling: no timeout within 1,500 us of the lost packet, RTO %0d us", rto));
    end else begin
      fire_us = rtx_seen[conn][$].us;
      note($sformatf("RTO falling: timeout %0d us after the lost packet, RTO %0d us", fire_us - sent_us, rto));
      // 17 us of lag and bucket at full load, and the bucket of the send
      if (fire_us > sent_us + rto + 18)
        fail($sformatf("RTO falling: timeout %0d us after the lost packet, %0d us after its deadline, beyond the lag and one bucket",
                       fire_us - sent_us, fire_us - sent_us - rto));
    end
    if (model.may_time_out(conn)) ack_q.push_back(ack_all(conn, 8));
    wait_quiet();
    check_conn(conn);
  endtask

  // BACKED-OFF DEADLINES ACROSS THE 14-BIT WRAP
  // RTO_MIN 4,096 and RTO_MAX 8,191 give timeouts 4,096 us after the send and
  // then 8,191 us apart, one short of half the deadline range, so the
  // deadlines wrap three times before the seventh pop fails the connection.
  task automatic backoff_wrap();
    int        conn = 1350;
    int        taken = 0;
    int        expected;
    longint    last_us;
    longint    shown;
    longint    limit_us;

    fast_timers(64);
    config_write(REG_RTO_MAX, 8191);
    config_write(REG_RTO_MIN, 4096);
    config_write(REG_RETRY_LIMIT, 6);
    open_conn(conn, 24'd0);
    send_now(SEND_DATA, conn, 24'd0);
    last_us = last_send_us[conn];
    limit_us = last_us + 4096 + 6 * 8191 + 100;
    while (failures_seen[conn] == 0 && now_us < limit_us) begin
      @(posedge core_clk);
      if (taken < rtx_seen[conn].size() || failures_seen[conn] > 0) begin
        string what = (failures_seen[conn] > 0) ? "failure" : "timeout";
        string since = (taken == 0) ? "send" : "last timeout";
        shown = (failures_seen[conn] > 0) ? now_us : rtx_seen[conn][taken].us;
        expected = (taken == 0) ? 4096 : 8191;
        note($sformatf("backoff wrap: %s %0d us after the %s", what, shown - last_us, since));
        if (shown - last_us < expected - 2 || shown - last_us > expected + lag_bound_us + 3)
          fail($sformatf("backoff wrap: pop %0d of conn %0d came %0d us after the one before, expected %0d us",
                         taken + 1, conn, shown - last_us, expected));
        last_us = shown;
        taken++;
      end
    end
    if (timeouts_seen[conn] != 6 || failures_seen[conn] != 1)
      fail($sformatf("backoff wrap: %0d timeouts and %0d failures, expected 6 and 1", timeouts_seen[conn], failures_seen[conn]));
    wait_quiet();
    check_conn(conn);
    config_write(REG_RTO_MIN, 20);
    config_write(REG_RTO_MAX, 8000);
  endtask

  // TIMEOUTS UNDER BACKPRESSURE
  // 64 connections lose their only packet while rtx_ready is high one cycle
  // in five, so the retransmit queue stays full and walker steps wait for
  // room at random points, between a head read and its first pop too. Every
  // connection must still time out, once its timeout record gets through.
  task automatic timeouts_under_backpressure();
    int     first = 1400;
    int     count = 64;
    int     missing;
    bit     acked[];
    longint start_us;
    acked = new[count];
    fast_timers(16);
    for (int i = 0; i < count; i++) send_record(SEND_OPEN, first + i, 24'd0);
    wait_quiet();
    rtx_ready_percent = 20;
    lag_bound_us = 200;
    w_spread_us = 200;
    for (int i = 0; i < count; i++) send_record(SEND_DATA, first + i, 24'd0);
    start_us = now_us;
    missing = count;
    while (missing > 0 && now_us < start_us + 400) begin
      for (int i = 0; i < count; i++) begin
        if (!acked[i] && timeouts_seen[first + i] > 0) begin
          ack_q.push_back(ack_all(first + i, 20));
          acked[i] = 1;
          missing--;
        end
      end
      @(posedge core_clk);
    end
    rtx_ready_percent = 100;
    if (missing > 0) fail($sformatf("timeouts under backpressure: %0d of %0d connections never timed out", missing, count));
    wait_quiet();
    wait_us(5);
    measure_wheel_offset(start_us);
    lag_bound_us = 2;
  endtask

  task automatic test_wheel();
    watchdog_cycles = 2000000;
    one_bucket();
    floor_falls();
    timeouts_under_backpressure();
    walker_hold();
    rto_falls();
    backoff_wrap();
  endtask

  // RANDOM

  task automatic quiet_check(int conn);
    hold[conn] = 1;
    while (cycle - last_send_accept[conn] < SEPARATION || cycle - last_ack_accept[conn] < SEPARATION ||
           ack_out_pending[conn] > 0 || send_pending_conn == conn || ack_pending_conn == conn)
      @(posedge core_clk);
    wait_cycles(30);
    check_conn(conn);
    hold[conn] = 0;
  endtask

  task automatic test_random();
    int count = rand_range(40, 160);
    int conn;
    int cycles = 40000;
    void'($value$plusargs("cycles=%d", cycles));
    config_write(REG_TIME_INC, TIME_INC_RESET * 32'(rand_range(1, 4)));
    config_write(REG_RTO_MIN, 3000);
    config_write(REG_INIT_CWND, rand_range(1, 64));
    config_write(REG_INIT_SRTT, rand_range(0, 2000));
    config_write(REG_INIT_RTTVAR, rand_range(0, 500));
    traffic_strict = (seed % 2 == 0);
    loss_percent = rand_range(0, 15);
    close_percent = rand_range(0, 2);
    illegal_percent = rand_range(0, 3);
    ignore_credit_percent = rand_range(0, 10);
    dup_ack_percent = rand_range(0, 60);
    ack_delay_min = rand_range(0, 100);
    ack_delay_max = ack_delay_min + rand_range(0, 2000);
    if (traffic_strict) begin
      rtx_ready_percent = rand_range(50, 95);
      cpl_ready_percent = rand_range(50, 95);
    end
    send_gap_percent = rand_range(0, 30);
    ack_gap_percent = rand_range(0, 30);
    note($sformatf("random: %0d connections, strict %0d, loss %0d%%, ready %0d%%/%0d%%",
                   count, traffic_strict, loss_percent, rtx_ready_percent, cpl_ready_percent));
    while (traffic_members.size() < count) begin
      conn = rand_range(0, CONNS - 1);
      if (chance(20) && traffic_members.size() > 0) conn = (traffic_members[$] + 8 * rand_range(1, 3)) % CONNS;
      traffic_join(conn);
    end
    traffic_on = 1;
    for (int t = 0; t < cycles; t += 4000) begin
      wait_cycles(4000);
      quiet_check(traffic_members[rand_range(0, traffic_members.size() - 1)]);
    end
    send_gap_percent = 0;
    ack_gap_percent = 0;
    rtx_ready_percent = 100;
    cpl_ready_percent = 100;
    traffic_drain(100000);
    for (int i = 0; i < 6; i++) check_conn(traffic_members[rand_range(0, traffic_members.size() - 1)]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng = prng ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(rand32());
    model = new(CONNS);
    for (int conn = 0; conn < CONNS; conn++) begin
      last_send_accept[conn] = -1000;
      last_ack_accept[conn] = -1000;
      ack_out_pending[conn] = 0;
      manual[conn] = 0;
      member[conn] = 0;
      deadline_nominal[conn] = 0;
      deadline_known[conn] = 0;
      timeouts_seen[conn] = 0;
      failures_seen[conn] = 0;
    end
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    power_on();
    crossing_check_on = 1;
    -> tests_start;
  end

  initial begin
    @(tests_start);
    if (!(test_name inside {"workload", "idle", "core_reset", "fabric_reset", "sack_credit", "timers", "same_conn", "backpressure", "registers", "random", "wheel"})) fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    @(tests_start);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "idle") begin
      test_idle();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "sack_credit") begin
      test_sack_credit();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "timers") begin
      test_timers();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "same_conn") begin
      test_same_conn();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "wheel") begin
      test_wheel();
      finish_test();
    end
  end

endmodule
