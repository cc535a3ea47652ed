package rte_ref_pkg;

  localparam int MAX_CONNS = 2048;

  // COUNTER INDICES
  // Index i is the counter register at 0x100 + 4 * i.
  localparam int SEND_APPLIED  = 0;
  localparam int SEND_REJECTED = 1;
  localparam int ACK_APPLIED   = 2;
  localparam int ACK_REJECTED  = 3;
  localparam int ID_REJECTED   = 4;
  localparam int RTX_FAST      = 5;
  localparam int RTX_TIMEOUT   = 6;
  localparam int CONN_FAILED   = 7;
  localparam int NUM_COUNTERS  = 8;

  // RECORD TYPES
  localparam bit [1:0] SEND_DATA  = 2'd0;
  localparam bit [1:0] SEND_OPEN  = 2'd1;
  localparam bit [1:0] SEND_CLOSE = 2'd2;
  localparam bit [1:0] RTX_TYPE_FAST    = 2'd0;
  localparam bit [1:0] RTX_TYPE_TIMEOUT = 2'd1;
  localparam bit [1:0] RTX_TYPE_CREDIT  = 2'd2;
  localparam bit [1:0] CPL_TYPE_ACKED  = 2'd0;
  localparam bit [1:0] CPL_TYPE_FAILED = 2'd1;

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_TIME_INC    = 12'h010;
  localparam bit [11:0] REG_RTO_MIN     = 12'h014;
  localparam bit [11:0] REG_RTO_MAX     = 12'h018;
  localparam bit [11:0] REG_RETRY_LIMIT = 12'h01C;
  localparam bit [11:0] REG_INIT_CWND   = 12'h020;
  localparam bit [11:0] REG_INIT_SRTT   = 12'h024;
  localparam bit [11:0] REG_INIT_RTTVAR = 12'h028;
  localparam bit [11:0] REG_COUNTER0    = 12'h100;
  localparam bit [11:0] REG_LAG_MAX     = 12'h120;
  localparam bit [11:0] REG_NOW         = 12'h124;
  localparam bit [11:0] REG_WALKER      = 12'h128;
  localparam bit [11:0] REG_DBG_CONN    = 12'h200;
  localparam bit [11:0] REG_DBG_STATE0  = 12'h210;
  localparam bit [11:0] REG_DBG_BITMAP0 = 12'h220;

  localparam bit [31:0] ID_VALUE = 32'h4B52_5445;
  localparam bit [31:0] TIME_INC_RESET = 32'd38482907;

  typedef struct {
    bit [23:0] una;
    int        next_off;
    bit        open;
    int        srtt;
    int        rttvar;
    int        backoff;
    int        cwnd;
    int        ssthresh;
    int        ca_count;
    int        rtx_mark;
    bit [63:0] bitmap;
  } conn_t;

  typedef struct {
    bit [31:0] time_inc;
    int        rto_min;
    int        rto_max;
    int        retry_limit;
    int        init_cwnd;
    int        init_srtt;
    int        init_rttvar;
  } cfg_t;

  typedef struct {
    bit        applied;
    int        counter;       // counter that the event increments, or -1
    bit        fast;          // also counts RTX_FAST
    bit        set_deadline;  // deadline = W + rto_us
    int        rto_us;
    bit        has_rtx;
    bit [63:0] rtx;
    bit        has_cpl;
    bit [63:0] cpl;
  } result_t;

  // FIELD HELPERS
  function automatic int popcount64(bit [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) count += value[i];
    return count;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp16(int value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return value;
  endfunction

  // Arithmetic shift right that rounds toward minus infinity.
  function automatic int shift_floor(int value, int amount);
    int result = value >>> amount;
    return result;
  endfunction

  function automatic bit [63:0] make_send(bit [1:0] kind, int conn, bit [23:0] psn);
    bit [63:0] rec = '0;
    rec[63:62] = kind;
    rec[58:48] = conn[10:0];
    rec[23:0]  = psn;
    return rec;
  endfunction

  function automatic bit [127:0] make_ack(int conn, bit [23:0] cum, bit [63:0] sack, bit [23:0] echo);
    bit [127:0] rec = '0;
    rec[127:64] = sack;
    rec[58:48]  = conn[10:0];
    rec[47:24]  = echo;
    rec[23:0]   = cum;
    return rec;
  endfunction

  function automatic bit [63:0] make_out(bit [1:0] kind, int conn, int count, bit [23:0] psn);
    bit [63:0] rec = '0;
    rec[63:62] = kind;
    rec[58:48] = conn[10:0];
    rec[38:32] = count[6:0];
    rec[23:0]  = psn;
    return rec;
  endfunction

  function automatic string rtx_text(bit [63:0] rec);
    return $sformatf("rtx{type %0d conn %0d limit %0d credit %0d psn %0d}", rec[63:62], rec[58:48], rec[47:40], rec[38:32], rec[23:0]);
  endfunction

  function automatic string cpl_text(bit [63:0] rec);
    return $sformatf("cpl{type %0d conn %0d count %0d una %0d}", rec[63:62], rec[58:48], rec[38:32], rec[23:0]);
  endfunction

  function automatic string conn_text(conn_t c);
    return $sformatf("una %0d next_off %0d open %0d srtt %0d rttvar %0d backoff %0d cwnd %0d ssthresh %0d ca %0d mark %0d bitmap %h",
                     c.una, c.next_off, c.open, c.srtt, c.rttvar, c.backoff, c.cwnd, c.ssthresh, c.ca_count, c.rtx_mark, c.bitmap);
  endfunction

  // CONFIGURATION
  function automatic cfg_t cfg_reset();
    cfg_t cfg;
    cfg.time_inc    = TIME_INC_RESET;
    cfg.rto_min     = 20;
    cfg.rto_max     = 8000;
    cfg.retry_limit = 6;
    cfg.init_cwnd   = 10;
    cfg.init_srtt   = 800;
    cfg.init_rttvar = 200;
    return cfg;
  endfunction

  function automatic bit is_config(bit [11:0] addr);
    return addr inside {REG_TIME_INC, REG_RTO_MIN, REG_RTO_MAX, REG_RETRY_LIMIT,
                        REG_INIT_CWND, REG_INIT_SRTT, REG_INIT_RTTVAR};
  endfunction

  // Stored value of a write. The clamps act on the whole word; the other
  // registers keep their listed bits.
  function automatic void cfg_write(ref cfg_t cfg, input bit [11:0] addr, input bit [31:0] data);
    case (addr)
      REG_TIME_INC:    cfg.time_inc = data;
      REG_RTO_MIN:     cfg.rto_min = (data < 20) ? 20 : (data > 16383) ? 16383 : int'(data[13:0]);
      REG_RTO_MAX:     cfg.rto_max = (data > 8191) ? 8191 : int'(data[12:0]);
      REG_RETRY_LIMIT: cfg.retry_limit = int'(data[2:0]);
      REG_INIT_CWND:   cfg.init_cwnd = (data == 0) ? 1 : (data > 64) ? 64 : int'(data[6:0]);
      REG_INIT_SRTT:   cfg.init_srtt = int'(data[15:0]);
      REG_INIT_RTTVAR: cfg.init_rttvar = int'(data[15:0]);
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] cfg_read(cfg_t cfg, bit [11:0] addr);
    case (addr)
      REG_TIME_INC:    return cfg.time_inc;
      REG_RTO_MIN:     return 32'(cfg.rto_min);
      REG_RTO_MAX:     return 32'(cfg.rto_max);
      REG_RETRY_LIMIT: return 32'(cfg.retry_limit);
      REG_INIT_CWND:   return 32'(cfg.init_cwnd);
      REG_INIT_SRTT:   return 32'(cfg.init_srtt);
      REG_INIT_RTTVAR: return 32'(cfg.init_rttvar);
      default:         return 32'h0;
    endcase
  endfunction

  // DERIVED VALUES
  function automatic int rto_base(conn_t c, cfg_t cfg);
    int value = (c.srtt + 4 * c.rttvar) >> 3;
    if (value < cfg.rto_min) value = cfg.rto_min;
    if (value > cfg.rto_max) value = cfg.rto_max;
    if (value < 1) value = 1;
    return value;
  endfunction

  function automatic int rto_backoff(conn_t c, cfg_t cfg, int backoff);
    longint value = longint'(rto_base(c, cfg)) << backoff;
    if (value > cfg.rto_max) value = cfg.rto_max;
    return int'(value);
  endfunction

  // Filing floor, the furthest a connection is filed ahead of the walker
  function automatic int rto_floor(cfg_t cfg);
    return max_int(min_int(cfg.rto_min, cfg.rto_max), 1);
  endfunction

  function automatic int credit(conn_t c);
    int value = min_int(c.cwnd - popcount64(c.bitmap), 64 - c.next_off);
    return max_int(value, 0);
  endfunction

  // Retransmit record with the send limit: low 8 bits of una + next_off + credit.
  function automatic bit [63:0] make_rtx(bit [1:0] kind, int conn, conn_t c, bit [23:0] psn);
    bit [63:0] rec = make_out(kind, conn, credit(c), psn);
    rec[47:40] = c.una[7:0] + 8'(c.next_off) + 8'(credit(c));
    return rec;
  endfunction

  // SEND RECORD
  function automatic result_t apply_send(ref conn_t c, input bit [63:0] rec, input cfg_t cfg);
    result_t r = '{default: 0};
    bit [1:0]  kind = rec[63:62];
    bit [23:0] psn  = rec[23:0];
    bit [23:0] distance = psn - c.una;
    int        off = int'(distance);
    bit        was_empty;
    r.counter = SEND_APPLIED;
    r.applied = 1;
    case (kind)
      SEND_OPEN: begin
        c.una      = psn;
        c.next_off = 0;
        c.bitmap   = '0;
        c.open     = 1;
        c.srtt     = cfg.init_srtt;
        c.rttvar   = cfg.init_rttvar;
        c.backoff  = 0;
        c.cwnd     = cfg.init_cwnd;
        c.ssthresh = 64;
        c.ca_count = 0;
        c.rtx_mark = 0;
      end
      SEND_CLOSE: begin
        if (c.open) begin
          c.open     = 0;
          c.next_off = 0;
          c.bitmap   = '0;
        end
      end
      SEND_DATA: begin
        if (!c.open || off >= 64 || off > c.next_off) begin
          r.applied = 0;
          r.counter = SEND_REJECTED;
        end else begin
          was_empty = (c.bitmap == 0);
          if (off == c.next_off) begin
            c.bitmap[off] = 1'b1;
            c.next_off++;
          end
          if (was_empty) begin
            c.backoff = 0;
            r.set_deadline = 1;
            r.rto_us = rto_base(c, cfg);
          end
        end
      end
      default: begin
        r.applied = 0;
        r.counter = SEND_REJECTED;
      end
    endcase
    return r;
  endfunction

  // ACK RECORD
  function automatic result_t apply_ack(ref conn_t c, input bit [127:0] rec, input bit [23:0] t_acc, input cfg_t cfg);
    result_t   r = '{default: 0};
    int        conn = int'(rec[58:48]);
    bit [63:0] sack = rec[127:64];
    bit [23:0] echo = rec[47:24];
    bit [23:0] cum  = rec[23:0];
    bit [23:0] distance = cum - c.una;
    bit [23:0] age = t_acc - echo;
    int        adv  = int'(distance);
    int        old_rto;
    int        sample;
    int        err;
    int        inflight;
    int        sum;
    bit [63:0] recv;
    int        hr;
    int        h;

    if (!c.open || adv > c.next_off) begin
      r.counter = ACK_REJECTED;
      return r;
    end
    r.applied = 1;
    r.counter = ACK_APPLIED;
    old_rto   = rto_base(c, cfg);

    // window
    c.una      = cum;
    c.next_off = c.next_off - adv;
    c.bitmap   = ((adv >= 64) ? 64'h0 : (c.bitmap >> adv)) & ~(sack << 1);

    if (adv > 0) begin
      // estimator
      sample = int'(age);
      if (sample > 65535) sample = 65535;
      err = sample - c.srtt;
      c.srtt   = clamp16(c.srtt + shift_floor(err, 3));
      c.rttvar = clamp16(c.rttvar + shift_floor(((err < 0) ? -err : err) - c.rttvar, 2));

      // timer
      c.backoff = 0;
      if (c.bitmap != 0) begin
        r.set_deadline = 1;
        r.rto_us = old_rto;
      end

      // congestion window
      if (c.cwnd < c.ssthresh) begin
        c.cwnd = min_int(c.cwnd + adv, 64);
      end else begin
        sum = c.ca_count + adv;
        if (sum >= c.cwnd) begin
          sum = sum - c.cwnd;
          c.cwnd = min_int(c.cwnd + 1, 64);
        end
        c.ca_count = sum & 127;
      end
      c.rtx_mark = max_int(c.rtx_mark - adv, 0);
    end

    // loss
    inflight = popcount64(c.bitmap);
    recv = ~c.bitmap & ((c.next_off >= 64) ? ~64'h0 : ((64'h1 << c.next_off) - 1));
    hr = -1;
    for (int i = 0; i < 64; i++) if (recv[i]) hr = i;
    h = -1;
    for (int i = 63; i >= c.rtx_mark; i--) if (c.bitmap[i]) h = i;
    if (hr >= 0 && h >= 0 && h + 3 <= hr) begin
      r.fast = 1;
      if (c.rtx_mark == 0) begin
        c.ssthresh = max_int(inflight >> 1, 2);
        c.cwnd     = c.ssthresh;
        c.ca_count = 0;
      end
      c.rtx_mark = h + 1;
    end

    // output
    if (r.fast) begin
      r.has_rtx = 1;
      r.rtx = make_rtx(RTX_TYPE_FAST, conn, c, c.una + 24'(h));
    end else if (adv > 0) begin
      r.has_rtx = 1;
      r.rtx = make_rtx(RTX_TYPE_CREDIT, conn, c, c.una);
    end
    if (adv > 0) begin
      r.has_cpl = 1;
      r.cpl = make_out(CPL_TYPE_ACKED, conn, adv, c.una);
    end
    return r;
  endfunction

  // TIMER POP THAT FINDS THE DEADLINE PASSED
  // The caller checks that a timeout is allowed (open, bitmap not empty).
  function automatic result_t apply_timeout(ref conn_t c, input int conn, input cfg_t cfg);
    result_t r = '{default: 0};
    int inflight = popcount64(c.bitmap);
    r.applied = 1;
    c.backoff = min_int(c.backoff + 1, 7);
    if (c.backoff > cfg.retry_limit) begin
      r.counter  = CONN_FAILED;
      r.has_cpl  = 1;
      r.cpl      = make_out(CPL_TYPE_FAILED, conn, 0, c.una);
      c.open     = 0;
      c.next_off = 0;
      c.bitmap   = '0;
    end else begin
      r.counter  = RTX_TIMEOUT;
      c.ssthresh = max_int(inflight >> 1, 2);
      c.cwnd     = 1;
      c.ca_count = 0;
      c.rtx_mark = 1;
      r.set_deadline = 1;
      r.rto_us   = rto_backoff(c, cfg, c.backoff);
      r.has_rtx  = 1;
      r.rtx      = make_rtx(RTX_TYPE_TIMEOUT, conn, c, c.una);
    end
    return r;
  endfunction

  // STATE WORD
  // Compares a debug read with the model. The deadline, timer state and link
  // are the engine's own and are checked by the caller.
  function automatic string compare_state(conn_t c, bit [127:0] word, bit [63:0] bitmap);
    string diff = "";
    if (word[23:0] != c.una) diff = {diff, $sformatf(" una %0d/%0d", word[23:0], c.una)};
    if (int'(word[30:24]) != c.next_off) diff = {diff, $sformatf(" next_off %0d/%0d", word[30:24], c.next_off)};
    if (word[31] != c.open) diff = {diff, $sformatf(" open %0d/%0d", word[31], c.open)};
    if (int'(word[47:32]) != c.srtt) diff = {diff, $sformatf(" srtt %0d/%0d", word[47:32], c.srtt)};
    if (int'(word[63:48]) != c.rttvar) diff = {diff, $sformatf(" rttvar %0d/%0d", word[63:48], c.rttvar)};
    if (int'(word[80:78]) != c.backoff) diff = {diff, $sformatf(" backoff %0d/%0d", word[80:78], c.backoff)};
    if (int'(word[101:95]) != c.cwnd) diff = {diff, $sformatf(" cwnd %0d/%0d", word[101:95], c.cwnd)};
    if (int'(word[108:102]) != c.ssthresh) diff = {diff, $sformatf(" ssthresh %0d/%0d", word[108:102], c.ssthresh)};
    if (int'(word[115:109]) != c.ca_count) diff = {diff, $sformatf(" ca_count %0d/%0d", word[115:109], c.ca_count)};
    if (int'(word[122:116]) != c.rtx_mark) diff = {diff, $sformatf(" rtx_mark %0d/%0d", word[122:116], c.rtx_mark)};
    if (word[127:123] != 0) diff = {diff, $sformatf(" reserved %0d", word[127:123])};
    if (word[82:81] == 2'd3) diff = {diff, " tstate 3"};
    if (bitmap != c.bitmap) diff = {diff, $sformatf(" bitmap %h/%h", bitmap, c.bitmap)};
    return diff;
  endfunction

  // TIMER PLACE
  localparam int PLACE_IDLE    = 0;
  localparam int PLACE_FILED   = 1;
  localparam int PLACE_UNKNOWN = 2;
  localparam int LAG_LIMIT_US  = 32;
  localparam longint NEVER      = 64'd1 << 40;

  // ENGINE MODEL
  // Holds every connection, the configuration and the counters. Timer bounds
  // are in absolute microseconds. The engine's deadline field lies in
  // [deadline_lo, deadline_hi], counted like W. In time of the time base, a
  // timeout comes no earlier than early_us, the event's now plus the RTO less
  // one bucket, and is due by due_us plus the walker's lag, or by floor_hi if
  // a lowered filing floor left the connection in a later bucket.
  //
  // A filed timer is also followed to the walk that will pop it, [walk_lo,
  // walk_hi] in W time. It fires at the first pop that finds its deadline
  // passed, so at W no earlier than the later of its deadline and that walk.
  // The walk lies beyond the deadline only when the filing floor fell after
  // the filing. Where the model cannot follow the timer its place is unknown
  // and only the deadline bounds apply.
  class rte_ref_model;
    int      capacity;
    cfg_t    cfg;
    conn_t   conns[MAX_CONNS];
    longint  deadline_lo[MAX_CONNS];
    longint  deadline_hi[MAX_CONNS];
    longint  early_us[MAX_CONNS];
    longint  due_us[MAX_CONNS];
    longint  floor_hi[MAX_CONNS];
    int      place[MAX_CONNS];
    longint  walk_lo[MAX_CONNS];
    longint  walk_hi[MAX_CONNS];
    longint  filed_by[MAX_CONNS];      // W by which a start-queue filing is surely done
    longint  empty_since[MAX_CONNS];   // W bound of the event that emptied the bitmap, or -1
    bit [31:0] counters[NUM_COUNTERS];

    // Set by a bench that keeps W exact at every event, the walker in step
    // (B = W) and each start-queue filing in the microsecond of its event.
    bit      exact = 0;

    function new(int capacity_value);
      capacity = capacity_value;
      reset();
    endfunction

    function void reset();
      cfg = cfg_reset();
      foreach (counters[i]) counters[i] = 0;
      for (int i = 0; i < MAX_CONNS; i++) begin
        conns[i] = '{default: 0};
        deadline_lo[i] = 0;
        deadline_hi[i] = 0;
        early_us[i] = 0;
        due_us[i] = 0;
        floor_hi[i] = 0;
        place[i] = PLACE_IDLE;
        walk_lo[i] = 0;
        walk_hi[i] = 0;
        filed_by[i] = 0;
        empty_since[i] = 0;
      end
    endfunction

    function void count(result_t r);
      if (r.counter >= 0) counters[r.counter]++;
      if (r.fast) counters[RTX_FAST]++;
    endfunction

    // Deadline = W + rto with W in [w_lo, w_hi], set by an event applied
    // while now lay in [now_lo, now_hi].
    function void set_deadline(int conn, int rto_us, longint w_lo, longint w_hi, longint now_lo, longint now_hi);
      deadline_lo[conn] = w_lo + rto_us;
      deadline_hi[conn] = w_hi + rto_us;
      early_us[conn] = now_lo + rto_us - 1;
      due_us[conn] = now_hi + rto_us;
    endfunction

    // WALKER BOUNDS
    function longint walker_lo(longint w_lo);
      return exact ? w_lo : w_lo - LAG_LIMIT_US;
    endfunction

    // FILING
    // Files the timer by the filing rule with the walker in [b_lo, b_hi]. A
    // target 256 or more ahead goes to a coarse bucket, which is popped at
    // its cascade, the walk of the target with bits 7:0 cleared. A deadline
    // that has passed is not expected here.
    function void file_timer(int conn, longint b_lo, longint b_hi);
      int     floor = rto_floor(cfg);
      longint target_lo = (deadline_lo[conn] < b_lo + floor) ? deadline_lo[conn] : b_lo + floor;
      longint target_hi = (deadline_hi[conn] < b_hi + floor) ? deadline_hi[conn] : b_hi + floor;
      place[conn] = PLACE_FILED;
      walk_lo[conn] = (target_hi - b_lo >= 256) ? target_lo - (target_lo % 256) : target_lo;
      walk_hi[conn] = (target_lo - b_hi >= 256) ? target_hi - (target_hi % 256) : target_hi;
    endfunction

    // Plays the pops that the walker, now in [b_lo, b_hi], has surely made
    // since the model last looked. A pop that finds the bitmap empty idles
    // the timer, and one before the deadline files it again. A pop that may
    // have been a timeout, or may not have happened yet, leaves the place
    // unknown.
    function void advance(int conn, longint b_lo, longint b_hi);
      conn_t c = conns[conn];
      while (place[conn] == PLACE_FILED && walk_lo[conn] <= b_hi) begin
        if (walk_hi[conn] >= b_lo) begin
          place[conn] = PLACE_UNKNOWN;
          return;
        end
        if (!c.open || c.bitmap == 0) begin
          place[conn] = (empty_since[conn] >= 0 && empty_since[conn] < walk_lo[conn]) ? PLACE_IDLE : PLACE_UNKNOWN;
          return;
        end
        if (walk_hi[conn] + (exact ? 0 : LAG_LIMIT_US) >= deadline_lo[conn]) begin
          place[conn] = PLACE_UNKNOWN;
          return;
        end
        file_timer(conn, walk_lo[conn], walk_hi[conn]);
      end
    endfunction

    // Earliest and latest W at which the next timeout can fire: the later of
    // the deadline and the walk of the timer's bucket. Returns 0 where the
    // place is unknown.
    function bit fire_range(int conn, output longint lo, output longint hi);
      lo = deadline_lo[conn];
      hi = deadline_hi[conn];
      if (place[conn] != PLACE_FILED) return 0;
      if (walk_lo[conn] > lo) lo = walk_lo[conn];
      if (walk_hi[conn] > hi) hi = walk_hi[conn];
      return 1;
    endfunction

    // For a connection whose events the bench resolves itself.
    function void forget_place(int conn);
      place[conn] = PLACE_UNKNOWN;
    endfunction

    // CONFIGURATION WRITE
    // A write that lowers the filing floor leaves each filed timer in its
    // bucket, which may lie beyond a deadline set later. A timer whose place
    // is followed fires there; for any other the old floor bounds it. A timer
    // still in the start queue may be filed with either floor.
    function void write_config(bit [11:0] addr, bit [31:0] data, longint w_lo, longint w_hi, longint now_us, longint lag_us);
      int     old_floor = rto_floor(cfg);
      longint b_lo = walker_lo(w_lo);
      longint late;
      for (int i = 0; i < MAX_CONNS; i++) advance(i, b_lo, w_hi);
      cfg_write(cfg, addr, data);
      if (rto_floor(cfg) >= old_floor) return;
      for (int i = 0; i < MAX_CONNS; i++) begin
        if (place[i] == PLACE_FILED) begin
          if (filed_by[i] >= b_lo) begin
            longint target = (deadline_lo[i] < b_lo + rto_floor(cfg)) ? deadline_lo[i] : b_lo + rto_floor(cfg);
            if (target - (target % 256) < walk_lo[i]) walk_lo[i] = target - (target % 256);
          end
          late = walk_hi[i] + (now_us - w_lo) + lag_us + 1;
        end else begin
          late = now_us + old_floor + lag_us + 1;
        end
        if (floor_hi[i] < late) floor_hi[i] = late;
      end
    endfunction

    // EVENTS
    // Timer bookkeeping around one event of a connection, applied with W in
    // [w_lo, w_hi]. A DATA record that restarts an idle timer queues it for
    // filing; one that finds it filed leaves it in its bucket.
    function void before_event(int conn, longint w_lo, longint w_hi);
      advance(conn, walker_lo(w_lo), w_hi);
    endfunction

    function void after_event(int conn, bit was_empty, bit restart, longint w_lo, longint w_hi);
      bit now_empty = !conns[conn].open || conns[conn].bitmap == 0;
      // Without exact, the start queue can wait behind a busy walker for
      // any time, so the filing gives no bound but the deadline.
      if (restart && place[conn] == PLACE_IDLE) begin
        filed_by[conn] = exact ? w_hi : NEVER;
        file_timer(conn, walker_lo(w_lo), filed_by[conn]);
      end
      if (now_empty && !was_empty) empty_since[conn] = w_hi;
      else if (!now_empty) empty_since[conn] = -1;
    endfunction

    function result_t send(bit [63:0] rec, longint w_lo, longint w_hi, longint now_lo, longint now_hi);
      result_t r;
      int conn = int'(rec[58:48]);
      bit was_empty;
      if (conn >= capacity) begin
        r = '{default: 0};
        r.counter = ID_REJECTED;
        count(r);
        return r;
      end
      before_event(conn, w_lo, w_hi);
      was_empty = !conns[conn].open || conns[conn].bitmap == 0;
      r = apply_send(conns[conn], rec, cfg);
      count(r);
      if (r.set_deadline) set_deadline(conn, r.rto_us, w_lo, w_hi, now_lo, now_hi);
      after_event(conn, was_empty, r.set_deadline, w_lo, w_hi);
      return r;
    endfunction

    function result_t ack(bit [127:0] rec, bit [23:0] t_acc, longint w_lo, longint w_hi, longint now_lo, longint now_hi);
      result_t r;
      int conn = int'(rec[58:48]);
      bit was_empty;
      if (conn >= capacity) begin
        r = '{default: 0};
        r.counter = ID_REJECTED;
        count(r);
        return r;
      end
      before_event(conn, w_lo, w_hi);
      was_empty = !conns[conn].open || conns[conn].bitmap == 0;
      r = apply_ack(conns[conn], rec, t_acc, cfg);
      count(r);
      if (r.set_deadline) set_deadline(conn, r.rto_us, w_lo, w_hi, now_lo, now_hi);
      after_event(conn, was_empty, 0, w_lo, w_hi);
      return r;
    endfunction

    // A timeout retransmit or a failure seen at the ports, popped with W in
    // [w_lo, w_hi]. Returns the record the engine must have produced; the
    // caller checks legality first. A timeout files the timer again from the
    // walk that popped it, a failure leaves it idle.
    function result_t timeout(int conn, longint w_lo, longint w_hi, longint now_lo, longint now_hi);
      result_t r;
      r = apply_timeout(conns[conn], conn, cfg);
      count(r);
      if (r.set_deadline) begin
        set_deadline(conn, r.rto_us, w_lo, w_hi, now_lo, now_hi);
        file_timer(conn, walker_lo(w_lo), w_hi);
        filed_by[conn] = w_lo - 1;
      end else begin
        place[conn] = PLACE_IDLE;
        empty_since[conn] = w_hi;
      end
      return r;
    endfunction

    // Latest time at which the next pop of the connection is due.
    function longint due_hi(int conn);
      return (floor_hi[conn] > due_us[conn]) ? floor_hi[conn] : due_us[conn];
    endfunction

    function bit may_time_out(int conn);
      return conns[conn].open && conns[conn].bitmap != 0;
    endfunction
  endclass

endpackage
