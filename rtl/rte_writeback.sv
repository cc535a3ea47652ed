// Write-back stage: window and recovery fields, timer link, write word and output records.
module rte_writeback (
  input  logic         clk,
  input  logic         rst,
  input  logic         sweep,
  input  logic [6:0]   init_cwnd,

  // WB STAGE REGISTER
  input  logic         wb_valid,
  input  logic [2:0]   wb_kind,
  input  logic [10:0]  wb_conn,
  input  logic         wb_same1,
  input  logic         wb_same2,
  input  logic         wb_open,
  input  logic [146:0] wb_early,
  input  logic [39:0]  wb_late,
  input  logic         wb_applied,
  input  logic [6:0]   wb_advance,
  input  logic         wb_timeout,
  input  logic         wb_fail,
  input  logic         wb_filing,
  input  logic [11:0]  wheel_head,

  // WRITE WORD AND RC STAGE REGISTER
  output logic [191:0] write_word,
  output logic         rc_valid,
  output logic [2:0]   rc_kind,
  output logic [191:0] rc_word,

  // RECORDS
  output logic         rtx_push,
  output logic [63:0]  rtx_data,
  output logic         cpl_push,
  output logic [63:0]  cpl_data,

  // COUNTER PULSES AND DEBUG RESULT
  output logic         inc_send_applied,
  output logic         inc_send_rejected,
  output logic         inc_ack_applied,
  output logic         inc_ack_rejected,
  output logic         inc_rtx_fast,
  output logic         inc_rtx_timeout,
  output logic         inc_conn_failed,
  output logic         dbg_done
);

  localparam logic [2:0] KIND_SEND = 3'd0;
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_POP = 3'd2;
  localparam logic [2:0] KIND_DEBUG = 3'd4;

  // LOWEST SET BIT
  function automatic logic [5:0] find_lowest(input logic [63:0] bits);
    logic       found [7][64];
    logic [5:0] index [7][64];
    for (int i = 0; i < 64; i++) begin
      found[0][i] = bits[i];
      index[0][i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        found[level+1][i] = found[level][2*i] || found[level][2*i+1];
        index[level+1][i] = found[level][2*i] ? index[level][2*i] : index[level][2*i+1] | 6'(1 << level);
      end
    end
    return index[6][0];
  endfunction

  // LATE FIELDS OF THE EVENTS AHEAD
  // The sweep writes zeros, so the late fields are cleared here, before their
  // arithmetic, and the early ones where the word is put together.
  logic [39:0] h2_late;
  logic [39:0] late;
  logic [11:0] link;
  logic [6:0]  cwnd;
  logic [6:0]  ssthresh;
  logic [6:0]  ca_count;
  logic [6:0]  rtx_mark;
  logic [6:0]  next_off;
  logic [63:0] bitmap;

  assign late = sweep ? 40'd0 : wb_same1 ? rc_word[122:83] : wb_same2 ? h2_late : wb_late;
  assign link = late[11:0];
  assign cwnd = late[18:12];
  assign ssthresh = late[25:19];
  assign ca_count = late[32:26];
  assign rtx_mark = late[39:33];
  assign next_off = wb_early[30:24];
  assign bitmap = wb_early[146:83];

  // IN-FLIGHT COUNT
  logic [6:0] inflight;
  logic [6:0] half_flight;
  logic [6:0] ssthresh_cut;

  always_comb begin
    logic [1:0] pairs [32];
    logic [2:0] nibbles [16];
    logic [3:0] bytes [8];
    logic [4:0] shorts [4];
    logic [5:0] halves [2];
    for (int i = 0; i < 32; i++) begin
      pairs[i] = {1'b0, bitmap[2*i]} + {1'b0, bitmap[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      nibbles[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      bytes[i] = {1'b0, nibbles[2*i]} + {1'b0, nibbles[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      shorts[i] = {1'b0, bytes[2*i]} + {1'b0, bytes[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, shorts[2*i]} + {1'b0, shorts[2*i+1]};
    end
    inflight = {1'b0, halves[0]} + {1'b0, halves[1]};
  end

  assign half_flight = {1'b0, inflight[6:1]};
  assign ssthresh_cut = half_flight < 7'd2 ? 7'd2 : half_flight;

  // WINDOW GROWTH
  logic       ack;
  logic       advanced;
  logic [7:0] cwnd_sum;
  logic [7:0] ca_sum;
  logic [6:0] ca_left;
  logic       slow_start;
  logic       ca_full;
  logic [6:0] cwnd_grown;
  logic [6:0] ca_grown;
  logic [6:0] mark_aged;

  assign ack = wb_valid && wb_kind == KIND_ACK && wb_applied;
  assign advanced = ack && wb_advance != 7'd0;
  assign cwnd_sum = {1'b0, cwnd} + {1'b0, wb_advance};
  assign ca_sum = {1'b0, ca_count} + {1'b0, wb_advance};
  assign ca_left = ca_sum[6:0] - cwnd;
  assign slow_start = cwnd < ssthresh;
  assign ca_full = ca_sum >= {1'b0, cwnd};

  always_comb begin
    cwnd_grown = cwnd;
    ca_grown = ca_count;
    if (slow_start) begin
      cwnd_grown = cwnd_sum > 8'd64 ? 7'd64 : cwnd_sum[6:0];
    end else if (ca_full) begin
      cwnd_grown = cwnd >= 7'd64 ? 7'd64 : cwnd + 7'd1;
      ca_grown = ca_left;
    end else begin
      ca_grown = ca_sum[6:0];
    end
  end

  assign mark_aged = rtx_mark > wb_advance ? rtx_mark - wb_advance : 7'd0;

  // HOLE PICK
  // A hole h at or above the mark is retransmitted when a packet at h + 3 or
  // above was received. The received side needs early fields only, so it is
  // reduced to a per-bit mask that does not wait for the forwarded mark.
  logic [63:0] below_next;
  logic [63:0] from_mark;
  logic [63:0] received_from;
  logic [63:0] eligible;
  logic [5:0]  hole;
  logic        loss;
  logic        recovery;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      below_next[i] = 7'(i) < next_off;
      from_mark[i] = 7'(i) >= mark_aged;
    end
    received_from = ~bitmap & below_next;
    for (int level = 0; level < 6; level++) begin
      received_from = received_from | (received_from >> (1 << level));
    end
  end

  assign eligible = bitmap & (received_from >> 3);
  assign hole = find_lowest(bitmap & from_mark);
  assign loss = ack && (eligible & from_mark) != 64'd0;
  assign recovery = loss && mark_aged == 7'd0;

  // NEW LATE FIELDS
  logic [11:0] link_new;
  logic [6:0]  cwnd_new;
  logic [6:0]  ssthresh_new;
  logic [6:0]  ca_new;
  logic [6:0]  mark_new;

  always_comb begin
    link_new = wb_filing ? wheel_head : link;
    cwnd_new = cwnd;
    ssthresh_new = ssthresh;
    ca_new = ca_count;
    mark_new = rtx_mark;
    if (wb_open) begin
      cwnd_new = init_cwnd;
      ssthresh_new = 7'd64;
      ca_new = 7'd0;
      mark_new = 7'd0;
    end else if (wb_timeout && !wb_fail) begin
      cwnd_new = 7'd1;
      ssthresh_new = ssthresh_cut;
      ca_new = 7'd0;
      mark_new = 7'd1;
    end else if (advanced) begin
      cwnd_new = cwnd_grown;
      ca_new = ca_grown;
      mark_new = mark_aged;
    end
    if (loss) begin
      mark_new = {1'b0, hole} + 7'd1;
    end
    if (recovery) begin
      cwnd_new = ssthresh_cut;
      ssthresh_new = ssthresh_cut;
      ca_new = 7'd0;
    end
  end

  assign write_word = {sweep ? 64'd0 : bitmap, 5'd0, mark_new, ca_new, ssthresh_new, cwnd_new, link_new,
                       sweep ? 83'd0 : wb_early[82:0]};

  // RC STAGE REGISTER
  logic [10:0] rc_conn;
  logic        rc_applied;
  logic [6:0]  rc_advance;
  logic [6:0]  rc_inflight;
  logic [5:0]  rc_hole;
  logic        rc_loss;
  logic        rc_timeout;
  logic        rc_fail;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    rc_kind <= wb_kind;
    rc_word <= write_word;
    h2_late <= rc_word[122:83];
    rc_conn <= wb_conn;
    rc_applied <= wb_applied;
    rc_advance <= wb_advance;
    rc_inflight <= inflight;
    rc_hole <= hole;
    rc_loss <= loss;
    rc_timeout <= wb_timeout;
    rc_fail <= wb_fail;
  end

  // SEND CREDIT
  logic [23:0] rc_una;
  logic [7:0]  window_left;
  logic [6:0]  space_left;
  logic [6:0]  credit;

  assign rc_una = rc_word[23:0];
  assign window_left = {1'b0, rc_word[101:95]} - {1'b0, rc_inflight};
  assign space_left = 7'd64 - rc_word[30:24];
  assign credit = window_left[7] ? 7'd0
                : window_left[6:0] < space_left ? window_left[6:0] : space_left;

  // The credit counts from the window as this event left it, which may already hold
  // DATA records still on their way in, so the record also carries the send limit.
  logic [7:0] send_limit;

  assign send_limit = rc_una[7:0] + {1'b0, rc_word[30:24]} + {1'b0, credit};

  // RECORDS
  logic rc_send;
  logic rc_ack;
  logic rc_pop;
  logic rc_advanced;

  assign rc_send = rc_valid && rc_kind == KIND_SEND;
  assign rc_ack = rc_valid && rc_kind == KIND_ACK;
  assign rc_pop = rc_valid && rc_kind == KIND_POP;
  assign rc_advanced = rc_ack && rc_applied && rc_advance != 7'd0;

  assign rtx_push = rc_loss || rc_advanced || (rc_pop && rc_timeout && !rc_fail);
  assign cpl_push = rc_advanced || (rc_pop && rc_fail);

  always_comb begin
    rtx_data = 64'd0;
    rtx_data[58:48] = rc_conn;
    rtx_data[47:40] = send_limit;
    rtx_data[38:32] = credit;
    rtx_data[23:0] = rc_una;
    if (rc_loss) begin
      rtx_data[23:0] = rc_una + {18'd0, rc_hole};
    end else if (rc_pop) begin
      rtx_data[63:62] = 2'd1;
    end else begin
      rtx_data[63:62] = 2'd2;
    end
  end

  always_comb begin
    cpl_data = 64'd0;
    cpl_data[58:48] = rc_conn;
    cpl_data[23:0] = rc_una;
    if (rc_pop) begin
      cpl_data[63:62] = 2'd1;
    end else begin
      cpl_data[38:32] = rc_advance;
    end
  end

  // COUNTER PULSES
  assign inc_send_applied = rc_send && rc_applied;
  assign inc_send_rejected = rc_send && !rc_applied;
  assign inc_ack_applied = rc_ack && rc_applied;
  assign inc_ack_rejected = rc_ack && !rc_applied;
  assign inc_rtx_fast = rc_loss;
  assign inc_rtx_timeout = rc_pop && rc_timeout && !rc_fail;
  assign inc_conn_failed = rc_pop && rc_fail;
  assign dbg_done = rc_valid && rc_kind == KIND_DEBUG;

endmodule
