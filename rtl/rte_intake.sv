// Frame scheduler, hazard check and queue credit in front of the event pipeline.
module rte_intake #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ready,
  input  logic [1:0]           slot,

  // SEND AND ACK SOURCES
  // Reserved record bits are not read, nor the last SACK bit, which always
  // falls outside the window after the shift by one.
  input  logic                 send_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          send_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 send_take,
  input  logic                 ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]          ack_time,
  output logic                 ack_take,

  // TIMER SOURCES
  input  logic                 walk_head,
  input  logic                 walk_pop,
  input  logic [10:0]          walk_conn,
  output logic                 issue_head,
  output logic                 issue_pop,
  input  logic [4:0]           start_count,
  input  logic [10:0]          start_conn,
  output logic                 issue_file,
  input  logic                 dbg_req,
  input  logic [10:0]          dbg_conn,
  output logic                 dbg_reject,
  output logic                 busy,

  // QUEUE ROOM AND STAGES AHEAD
  input  logic [4:0]           rtx_room,
  input  logic [4:0]           cpl_room,
  input  logic                 rd_valid,
  input  logic [2:0]           rd_kind,
  input  logic [10:0]          rd_conn,
  input  logic                 ex_valid,
  input  logic [2:0]           ex_kind,
  input  logic [10:0]          ex_conn,
  input  logic [NUM_BANKS-1:0] ex_bank,
  input  logic                 wb_valid,
  input  logic [2:0]           wb_kind,
  input  logic                 rc_valid,
  input  logic [2:0]           rc_kind,

  // RA STAGE REGISTER
  output logic                 ra_valid,
  output logic [2:0]           ra_kind,
  output logic [10:0]          ra_conn,
  output logic [NUM_BANKS-1:0] ra_bank,
  output logic [7:0]           ra_row,
  output logic                 ra_read,
  output logic                 ra_skip,
  output logic                 ra_same1,
  output logic                 ra_same2,
  output logic [1:0]           ra_type,
  output logic [23:0]          ra_psn,
  output logic [62:0]          ra_sack,
  output logic [15:0]          ra_sample,
  output logic                 inc_id_rejected
);

  localparam logic [2:0] KIND_SEND = 3'd0;
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_POP = 3'd2;
  localparam logic [2:0] KIND_FILE = 3'd3;
  localparam logic [2:0] KIND_DEBUG = 3'd4;
  localparam logic [2:0] KIND_HEAD = 3'd5;

  // QUEUE CREDIT
  // ACKs and pops in flight may each still push one record into either queue.
  logic [2:0] queue_users;
  logic [2:0] start_users;
  logic       queue_room;
  logic       start_room;

  assign queue_users = 3'(ra_valid && (ra_kind == KIND_ACK || ra_kind == KIND_POP))
                     + 3'(rd_valid && (rd_kind == KIND_ACK || rd_kind == KIND_POP))
                     + 3'(ex_valid && (ex_kind == KIND_ACK || ex_kind == KIND_POP))
                     + 3'(wb_valid && (wb_kind == KIND_ACK || wb_kind == KIND_POP))
                     + 3'(rc_valid && (rc_kind == KIND_ACK || rc_kind == KIND_POP));
  assign start_users = 3'(ra_valid && ra_kind == KIND_SEND)
                     + 3'(rd_valid && rd_kind == KIND_SEND)
                     + 3'(ex_valid && ex_kind == KIND_SEND)
                     + 3'(wb_valid && wb_kind == KIND_SEND);
  assign queue_room = rtx_room > {2'b00, queue_users} && cpl_room > {2'b00, queue_users};
  assign start_room = {1'b0, start_count} + {3'b000, start_users} < 6'd16;

  // DEBUG REQUEST
  logic dbg_req_seen;
  logic dbg_pending;
  logic dbg_start;
  logic dbg_in_range;

  assign dbg_start = dbg_req && !dbg_req_seen;
  assign busy = dbg_req_seen || dbg_pending || dbg_reject || inc_id_rejected;

  // TIMER SLOT PRIORITY
  logic       walk_ready;
  logic       timer_valid;
  logic [2:0] timer_kind;
  logic [10:0] timer_conn;

  assign walk_ready = (walk_head || walk_pop) && queue_room;

  always_comb begin
    timer_valid = 1'b1;
    timer_kind = KIND_FILE;
    timer_conn = start_conn;
    if (start_count[4] || start_count[3]) begin
      timer_kind = KIND_FILE;
    end else if (walk_ready) begin
      timer_kind = walk_pop ? KIND_POP : KIND_HEAD;
      timer_conn = walk_conn;
    end else if (dbg_pending) begin
      timer_kind = KIND_DEBUG;
      timer_conn = dbg_conn;
    end else if (start_count == 5'd0) begin
      timer_valid = 1'b0;
    end
  end

  // BANK OF A CONNECTION
  function automatic logic [NUM_BANKS-1:0] bank_of(input logic [10:0] conn);
    logic [NUM_BANKS-1:0] onehot;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      onehot[bank] = 11'(conn % 11'(NUM_BANKS)) == 11'(bank);
    end
    return onehot;
  endfunction

  // HAZARDS
  // A bank reads in RA while the event three ahead writes it in WB, so a
  // different connection there costs a frame and the same one skips its read.
  // Send and ACK records are checked apart from the timer candidate, whose
  // connection can come late from the walker's chain.
  logic ra_live;
  logic rd_live;
  logic ex_live;

  assign ra_live = ra_valid && ra_kind != KIND_HEAD;
  assign rd_live = rd_valid && rd_kind != KIND_HEAD;
  assign ex_live = ex_valid && ex_kind != KIND_HEAD;

  // SEND OR ACK RECORD
  logic                 record_slot;
  logic                 record_valid;
  logic [10:0]          record_conn;
  logic                 record_room;
  logic                 record_in_range;
  logic [NUM_BANKS-1:0] record_bank;
  logic [3:0]           record_hazard;      // conflict, same as 3, 2, 1 ahead
  logic                 record_admit;
  logic                 drop;

  assign record_slot = ready && slot != 2'd2;
  assign record_valid = slot == 2'd0 ? send_valid : ack_valid;
  assign record_conn = slot == 2'd0 ? send_data[58:48] : ack_data[58:48];
  assign record_room = slot == 2'd0 ? start_room : queue_room;
  assign record_bank = bank_of(record_conn);
  assign record_hazard[0] = ra_live && ra_conn == record_conn;
  assign record_hazard[1] = rd_live && rd_conn == record_conn;
  assign record_hazard[2] = ex_live && ex_conn == record_conn;
  assign record_hazard[3] = ex_live && (ex_bank & record_bank) != '0 && !record_hazard[2];
  assign record_admit = record_slot && record_valid && record_in_range && record_room && !record_hazard[3];
  assign drop = record_slot && record_valid && !record_in_range;

  assign send_take = slot == 2'd0 && (record_admit || drop);
  assign ack_take = slot == 2'd1 && (record_admit || drop);

  // TIMER STEP
  logic                 timer_slot;
  logic                 timer_uses_bank;
  logic [NUM_BANKS-1:0] timer_bank;
  logic [3:0]           timer_hazard;
  logic                 timer_admit;

  assign timer_slot = ready && slot == 2'd2;
  assign timer_uses_bank = timer_kind != KIND_HEAD;
  assign timer_bank = bank_of(timer_conn);
  assign timer_hazard[0] = timer_uses_bank && ra_live && ra_conn == timer_conn;
  assign timer_hazard[1] = timer_uses_bank && rd_live && rd_conn == timer_conn;
  assign timer_hazard[2] = timer_uses_bank && ex_live && ex_conn == timer_conn;
  assign timer_hazard[3] = timer_uses_bank && ex_live && (ex_bank & timer_bank) != '0 && !timer_hazard[2];
  assign timer_admit = timer_slot && timer_valid && !timer_hazard[3];

  assign issue_head = timer_admit && timer_kind == KIND_HEAD;
  assign issue_pop = timer_admit && timer_kind == KIND_POP;
  assign issue_file = timer_admit && timer_kind == KIND_FILE;

  // ADMITTED EVENT
  logic                 admit;
  logic [2:0]           cand_kind;
  logic [10:0]          cand_conn;
  logic [NUM_BANKS-1:0] cand_bank;
  logic [2:0]           cand_same;
  logic [7:0]           cand_row;

  assign admit = record_admit || timer_admit;
  assign cand_kind = slot == 2'd0 ? KIND_SEND : slot == 2'd1 ? KIND_ACK : timer_kind;
  assign cand_conn = slot == 2'd2 ? timer_conn : record_conn;
  assign cand_bank = slot == 2'd2 ? timer_bank : record_bank;
  assign cand_same = slot == 2'd2 ? timer_hazard[2:0] : record_hazard[2:0];

  // ROW AND CAPACITY
  generate
    if (NUM_BANKS == 8) begin : g_bits
      assign cand_row = cand_conn[10:3];
      assign record_in_range = 1'b1;
      assign dbg_in_range = 1'b1;
    end else begin : g_divide
      assign cand_row = 8'(cand_conn / 11'(NUM_BANKS));
      assign record_in_range = record_conn < 11'(256 * NUM_BANKS);
      assign dbg_in_range = dbg_conn < 11'(256 * NUM_BANKS);
    end
  endgenerate

  // RTT SAMPLE
  logic [23:0] ack_age;
  logic [15:0] ack_sample;

  assign ack_age = ack_time - ack_data[47:24];
  assign ack_sample = ack_age[23:16] != 8'd0 ? 16'hFFFF : ack_age[15:0];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ra_valid <= 1'b0;
      ra_read <= 1'b0;
      inc_id_rejected <= 1'b0;
      dbg_req_seen <= 1'b0;
      dbg_pending <= 1'b0;
      dbg_reject <= 1'b0;
    end else begin
      ra_valid <= admit;
      ra_read <= admit && cand_kind != KIND_HEAD && !cand_same[2];
      inc_id_rejected <= drop;
      dbg_req_seen <= dbg_req;
      dbg_reject <= dbg_start && !dbg_in_range;
      if (dbg_start && dbg_in_range) begin
        dbg_pending <= 1'b1;
      end else if (timer_admit && timer_kind == KIND_DEBUG) begin
        dbg_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ra_kind <= cand_kind;
    ra_conn <= cand_conn;
    ra_bank <= cand_bank;
    ra_row <= cand_row;
    ra_skip <= cand_same[2];
    ra_same1 <= cand_same[0];
    ra_same2 <= cand_same[1];
    ra_type <= send_data[63:62];
    ra_psn <= slot == 2'd0 ? send_data[23:0] : ack_data[23:0];
    ra_sack <= ack_data[126:64];
    ra_sample <= ack_sample;
  end

endmodule
