// Execute stage: ack advance, bitmap shift and merge, send window and timer decisions.
module rte_merge #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // WALKER AND CONFIGURATION
  input  logic [13:0]          walker,
  input  logic [13:0]          wheel_time,
  input  logic                 walk_coarse,
  input  logic [13:0]          rto_min,
  input  logic [12:0]          rto_max,
  input  logic [13:0]          rto_floor,
  input  logic [2:0]           retry_limit,
  input  logic [15:0]          init_srtt,
  input  logic [15:0]          init_rttvar,

  // EX STAGE REGISTER
  input  logic                 ex_valid,
  input  logic [2:0]           ex_kind,
  input  logic [10:0]          ex_conn,
  input  logic [NUM_BANKS-1:0] ex_bank,
  input  logic [7:0]           ex_row,
  input  logic                 ex_same1,
  input  logic                 ex_same2,
  input  logic [1:0]           ex_type,
  input  logic [23:0]          ex_psn,
  input  logic [62:0]          ex_sack,
  input  logic [15:0]          ex_sample,
  input  logic [186:0]         ex_word,

  // WHEEL READ
  output logic                 wheel_read,
  output logic                 wheel_coarse,
  output logic [7:0]           wheel_bucket,

  // WB STAGE REGISTER
  output logic                 wb_valid,
  output logic                 wb_write,
  output logic [2:0]           wb_kind,
  output logic [10:0]          wb_conn,
  output logic [NUM_BANKS-1:0] wb_bank,
  output logic [7:0]           wb_row,
  output logic                 wb_same1,
  output logic                 wb_same2,
  output logic                 wb_open,
  output logic [146:0]         wb_early,
  output logic [39:0]          wb_late,
  output logic                 wb_applied,
  output logic [6:0]           wb_advance,
  output logic                 wb_timeout,
  output logic                 wb_fail,
  output logic                 wb_filing,
  output logic                 wb_wheel_coarse,
  output logic [7:0]           wb_wheel_bucket,
  output logic                 wb_start_push
);

  localparam logic [2:0] KIND_SEND = 3'd0;
  localparam logic [2:0] KIND_ACK = 3'd1;
  localparam logic [2:0] KIND_POP = 3'd2;
  localparam logic [2:0] KIND_FILE = 3'd3;
  localparam logic [2:0] KIND_HEAD = 3'd5;

  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_OPEN = 2'd1;
  localparam logic [1:0] TYPE_CLOSE = 2'd2;

  localparam logic [1:0] TIMER_IDLE = 2'd0;
  localparam logic [1:0] TIMER_QUEUED = 2'd1;
  localparam logic [1:0] TIMER_FILED = 2'd2;

  // OPERAND
  // The event one ahead is still in WB, so its early fields come straight from
  // the WB register under a select made at intake.
  logic [146:0] operand;
  logic [23:0]  una;
  logic [6:0]   next_off;
  logic         open;
  logic [15:0]  srtt;
  logic [15:0]  rttvar;
  logic [13:0]  deadline;
  logic [2:0]   backoff;
  logic [1:0]   tstate;
  logic [63:0]  bitmap;

  assign operand = ex_same1 ? wb_early : {ex_word[186:123], ex_word[82:0]};
  assign una = operand[23:0];
  assign next_off = operand[30:24];
  assign open = operand[31];
  assign srtt = operand[47:32];
  assign rttvar = operand[63:48];
  assign deadline = operand[77:64];
  assign backoff = operand[80:78];
  assign tstate = operand[82:81];
  assign bitmap = operand[146:83];

  // ESTIMATOR
  logic        is_send;
  logic        is_pop;
  logic        is_file;
  logic [15:0] srtt_next;
  logic [15:0] rttvar_next;
  logic [2:0]  backoff_next;
  logic [13:0] deadline_base;
  logic [13:0] deadline_backoff;
  logic        passed;
  logic        target_coarse;
  logic [7:0]  target_bucket;

  assign is_send = ex_kind == KIND_SEND;
  assign is_pop = ex_kind == KIND_POP;
  assign is_file = ex_kind == KIND_FILE;

  rte_estimator u_estimator (
    .srtt             (srtt),
    .rttvar           (rttvar),
    .sample           (ex_sample),
    .deadline         (deadline),
    .backoff          (backoff),
    .walker           (walker),
    .wheel_time       (wheel_time),
    .rto_min          (rto_min),
    .rto_max          (rto_max),
    .rto_floor        (rto_floor),
    .queued_filing    (is_file),
    .srtt_next        (srtt_next),
    .rttvar_next      (rttvar_next),
    .backoff_next     (backoff_next),
    .deadline_base    (deadline_base),
    .deadline_backoff (deadline_backoff),
    .passed           (passed),
    .target_coarse    (target_coarse),
    .target_bucket    (target_bucket)
  );

  // ACK WINDOW
  logic [23:0] ack_distance;
  logic [6:0]  advance;
  logic        ack_ok;
  logic [63:0] ack_shifted;
  logic [63:0] ack_bitmap;

  assign ack_distance = ex_psn - una;
  assign advance = ack_distance[6:0];
  assign ack_ok = open && ack_distance[23:7] == 17'd0 && advance <= next_off;
  assign ack_shifted = advance[6] ? 64'd0 : bitmap >> advance[5:0];
  assign ack_bitmap = ack_shifted & ~{ex_sack, 1'b0};

  // SEND WINDOW
  logic [23:0] send_offset;
  logic        data_ok;
  logic        data_new;
  logic        data_restart;
  logic [63:0] data_bit;

  assign send_offset = ex_psn - una;
  assign data_ok = open && ex_type == TYPE_DATA && send_offset[23:6] == 18'd0
                && {1'b0, send_offset[5:0]} <= next_off;
  assign data_new = {1'b0, send_offset[5:0]} == next_off;
  assign data_restart = data_ok && bitmap == 64'd0;
  assign data_bit = 64'd1 << send_offset[5:0];

  // TIMER DECISIONS
  logic pop_idle;
  logic timeout;
  logic fail;
  logic refile;
  logic queued;

  assign pop_idle = !open || bitmap == 64'd0;
  assign timeout = !pop_idle && passed;
  assign fail = timeout && backoff_next > retry_limit;
  assign refile = !pop_idle && !fail;
  assign queued = tstate == TIMER_QUEUED;

  // NEW EARLY FIELDS
  logic [23:0] una_new;
  logic [6:0]  next_new;
  logic        open_new;
  logic [15:0] srtt_new;
  logic [15:0] rttvar_new;
  logic [13:0] deadline_new;
  logic [2:0]  backoff_new;
  logic [1:0]  tstate_new;
  logic [63:0] bitmap_new;
  logic        applied;
  logic        start_push;

  always_comb begin
    una_new = una;
    next_new = next_off;
    open_new = open;
    srtt_new = srtt;
    rttvar_new = rttvar;
    deadline_new = deadline;
    backoff_new = backoff;
    tstate_new = tstate;
    bitmap_new = bitmap;
    applied = 1'b0;
    start_push = 1'b0;
    case (ex_kind)
      KIND_SEND: begin
        if (ex_type == TYPE_OPEN) begin
          applied = 1'b1;
          una_new = ex_psn;
          next_new = 7'd0;
          open_new = 1'b1;
          srtt_new = init_srtt;
          rttvar_new = init_rttvar;
          backoff_new = 3'd0;
          bitmap_new = 64'd0;
        end else if (ex_type == TYPE_CLOSE) begin
          applied = 1'b1;
          next_new = 7'd0;
          open_new = 1'b0;
          bitmap_new = 64'd0;
        end else if (data_ok) begin
          applied = 1'b1;
          if (data_new) begin
            next_new = next_off + 7'd1;
            bitmap_new = bitmap | data_bit;
          end
          if (data_restart) begin
            backoff_new = 3'd0;
            deadline_new = deadline_base;
            if (tstate == TIMER_IDLE) begin
              tstate_new = TIMER_QUEUED;
              start_push = 1'b1;
            end
          end
        end
      end
      KIND_ACK: begin
        if (ack_ok) begin
          applied = 1'b1;
          una_new = ex_psn;
          next_new = next_off - advance;
          bitmap_new = ack_bitmap;
          if (advance != 7'd0) begin
            srtt_new = srtt_next;
            rttvar_new = rttvar_next;
            backoff_new = 3'd0;
            if (ack_bitmap != 64'd0) begin
              deadline_new = deadline_base;
            end
          end
        end
      end
      KIND_POP: begin
        if (pop_idle) begin
          tstate_new = TIMER_IDLE;
        end else if (timeout) begin
          backoff_new = backoff_next;
          if (fail) begin
            next_new = 7'd0;
            open_new = 1'b0;
            bitmap_new = 64'd0;
            tstate_new = TIMER_IDLE;
          end else begin
            deadline_new = deadline_backoff;
          end
        end
      end
      KIND_FILE: begin
        if (queued) begin
          tstate_new = TIMER_FILED;
        end
      end
      default: begin
      end
    endcase
  end

  // WHEEL READ
  // The head read of the walker and the old head of a filing target are both
  // read here and written in WB.
  logic filing;

  assign filing = (is_pop && refile) || (is_file && queued);
  assign wheel_read = ex_valid && (filing || ex_kind == KIND_HEAD);
  assign wheel_coarse = ex_kind == KIND_HEAD ? walk_coarse : target_coarse;
  assign wheel_bucket = ex_kind != KIND_HEAD ? target_bucket
                      : walk_coarse ? {2'b00, walker[13:8]} : walker[7:0];

  // WB STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_write <= 1'b0;
    end else begin
      wb_valid <= ex_valid;
      wb_write <= ex_valid && ex_kind != KIND_HEAD;
    end
  end

  always_ff @(posedge clk) begin
    wb_kind <= ex_kind;
    wb_conn <= ex_conn;
    wb_bank <= ex_bank;
    wb_row <= ex_row;
    wb_same1 <= ex_same1;
    wb_same2 <= ex_same2;
    wb_open <= ex_valid && is_send && ex_type == TYPE_OPEN;
    wb_early <= {bitmap_new, tstate_new, backoff_new, deadline_new, rttvar_new, srtt_new,
                 open_new, next_new, una_new};
    wb_late <= ex_word[122:83];
    wb_applied <= applied;
    wb_advance <= advance;
    wb_timeout <= ex_valid && is_pop && timeout;
    wb_fail <= is_pop && fail;
    wb_filing <= ex_valid && filing;
    wb_wheel_coarse <= wheel_coarse;
    wb_wheel_bucket <= wheel_bucket;
    wb_start_push <= ex_valid && start_push;
  end

endmodule
