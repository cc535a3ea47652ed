// Configuration, counters, debug read and the core side of the register crossing.
module rte_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready_core,
  output logic [31:0]  time_inc,
  output logic [13:0]  rto_min,
  output logic [12:0]  rto_max,
  output logic [13:0]  rto_floor,   // least rto_base, kept with RTO_MIN and RTO_MAX
  output logic [2:0]   retry_limit,
  output logic [6:0]   init_cwnd,
  output logic [15:0]  init_srtt,
  output logic [15:0]  init_rttvar,
  input  logic         inc_send_applied,
  input  logic         inc_send_rejected,
  input  logic         inc_ack_applied,
  input  logic         inc_ack_rejected,
  input  logic         inc_id_rejected,
  input  logic         inc_rtx_fast,
  input  logic         inc_rtx_timeout,
  input  logic         inc_conn_failed,
  input  logic [13:0]  now_us,
  input  logic [13:0]  walker_us,
  input  logic [13:0]  lag_us,
  output logic         dbg_req,
  output logic [10:0]  dbg_conn,
  input  logic         dbg_done,
  input  logic         dbg_invalid,
  input  logic [127:0] dbg_state,
  input  logic [63:0]  dbg_bitmap,
  input  logic         cross_req,
  input  logic [11:0]  cross_addr,
  input  logic         cross_write,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic         cross_err,
  output logic         cross_busy
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_TIME_INC      = 12'h010;
  localparam logic [11:0] ADDR_RTO_MIN       = 12'h014;
  localparam logic [11:0] ADDR_RTO_MAX       = 12'h018;
  localparam logic [11:0] ADDR_RETRY_LIMIT   = 12'h01C;
  localparam logic [11:0] ADDR_INIT_CWND     = 12'h020;
  localparam logic [11:0] ADDR_INIT_SRTT     = 12'h024;
  localparam logic [11:0] ADDR_INIT_RTTVAR   = 12'h028;
  localparam logic [11:0] ADDR_SEND_APPLIED  = 12'h100;
  localparam logic [11:0] ADDR_SEND_REJECTED = 12'h104;
  localparam logic [11:0] ADDR_ACK_APPLIED   = 12'h108;
  localparam logic [11:0] ADDR_ACK_REJECTED  = 12'h10C;
  localparam logic [11:0] ADDR_ID_REJECTED   = 12'h110;
  localparam logic [11:0] ADDR_RTX_FAST      = 12'h114;
  localparam logic [11:0] ADDR_RTX_TIMEOUT   = 12'h118;
  localparam logic [11:0] ADDR_CONN_FAILED   = 12'h11C;
  localparam logic [11:0] ADDR_LAG_MAX       = 12'h120;
  localparam logic [11:0] ADDR_NOW           = 12'h124;
  localparam logic [11:0] ADDR_WALKER        = 12'h128;
  localparam logic [11:0] ADDR_DBG_CONN      = 12'h200;
  localparam logic [11:0] ADDR_DBG_STATE0    = 12'h210;
  localparam logic [11:0] ADDR_DBG_STATE1    = 12'h214;
  localparam logic [11:0] ADDR_DBG_STATE2    = 12'h218;
  localparam logic [11:0] ADDR_DBG_STATE3    = 12'h21C;
  localparam logic [11:0] ADDR_DBG_BITMAP0   = 12'h220;
  localparam logic [11:0] ADDR_DBG_BITMAP1   = 12'h224;

  // RESET VALUES
  localparam logic [31:0] TIME_INC_RESET    = 32'd38482907;
  localparam logic [13:0] RTO_MIN_RESET     = 14'd20;
  localparam logic [12:0] RTO_MAX_RESET     = 13'd8000;
  localparam logic [2:0]  RETRY_LIMIT_RESET = 3'd6;
  localparam logic [6:0]  INIT_CWND_RESET   = 7'd10;
  localparam logic [15:0] INIT_SRTT_RESET   = 16'd800;
  localparam logic [15:0] INIT_RTTVAR_RESET = 16'd200;

  // COUNTER ORDER
  localparam int SEND_APPLIED  = 0;
  localparam int SEND_REJECTED = 1;
  localparam int ACK_APPLIED   = 2;
  localparam int ACK_REJECTED  = 3;
  localparam int ID_REJECTED   = 4;
  localparam int RTX_FAST      = 5;
  localparam int RTX_TIMEOUT   = 6;
  localparam int CONN_FAILED   = 7;
  localparam int COUNTERS      = 8;

  // CROSSING HANDSHAKE
  logic req_sync;
  logic ack_q;
  logic busy_q;
  logic take;

  // The request belongs to the fabric domain, so a core reset leaves its synchroniser running.
  rte_sync u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (cross_req),
    .q  (req_sync)
  );

  // Every access completes in the cycle it is taken, so ack simply follows the request one cycle late. Busy stays
  // up one cycle longer, which lets the fabric side see that the core is idle before it raises the next request.
  assign take = req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
      busy_q <= req_sync | ack_q;
    end
  end

  // READ SELECT
  logic [31:0]  time_inc_q;
  logic [13:0]  rto_min_q;
  logic [12:0]  rto_max_q;
  logic [13:0]  rto_floor_q;
  logic [2:0]   retry_limit_q;
  logic [6:0]   init_cwnd_q;
  logic [15:0]  init_srtt_q;
  logic [15:0]  init_rttvar_q;
  logic [31:0]  counter_q [COUNTERS];
  logic [13:0]  lag_max_q;
  logic         dbg_busy_q;
  logic         dbg_invalid_q;
  logic [10:0]  dbg_conn_q;
  logic [127:0] dbg_state_q;
  logic [63:0]  dbg_bitmap_q;
  logic [31:0]  read_data;
  logic         mapped;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (cross_addr)
      ADDR_TIME_INC:      read_data = time_inc_q;
      ADDR_RTO_MIN:       read_data = {18'd0, rto_min_q};
      ADDR_RTO_MAX:       read_data = {19'd0, rto_max_q};
      ADDR_RETRY_LIMIT:   read_data = {29'd0, retry_limit_q};
      ADDR_INIT_CWND:     read_data = {25'd0, init_cwnd_q};
      ADDR_INIT_SRTT:     read_data = {16'd0, init_srtt_q};
      ADDR_INIT_RTTVAR:   read_data = {16'd0, init_rttvar_q};
      ADDR_SEND_APPLIED:  read_data = counter_q[SEND_APPLIED];
      ADDR_SEND_REJECTED: read_data = counter_q[SEND_REJECTED];
      ADDR_ACK_APPLIED:   read_data = counter_q[ACK_APPLIED];
      ADDR_ACK_REJECTED:  read_data = counter_q[ACK_REJECTED];
      ADDR_ID_REJECTED:   read_data = counter_q[ID_REJECTED];
      ADDR_RTX_FAST:      read_data = counter_q[RTX_FAST];
      ADDR_RTX_TIMEOUT:   read_data = counter_q[RTX_TIMEOUT];
      ADDR_CONN_FAILED:   read_data = counter_q[CONN_FAILED];
      ADDR_LAG_MAX:       read_data = {18'd0, lag_max_q};
      ADDR_NOW:           read_data = {18'd0, now_us};
      ADDR_WALKER:        read_data = {18'd0, walker_us};
      ADDR_DBG_CONN:      read_data = {dbg_busy_q, dbg_invalid_q, 19'd0, dbg_conn_q};
      ADDR_DBG_STATE0:    read_data = dbg_state_q[31:0];
      ADDR_DBG_STATE1:    read_data = dbg_state_q[63:32];
      ADDR_DBG_STATE2:    read_data = dbg_state_q[95:64];
      ADDR_DBG_STATE3:    read_data = dbg_state_q[127:96];
      ADDR_DBG_BITMAP0:   read_data = dbg_bitmap_q[31:0];
      ADDR_DBG_BITMAP1:   read_data = dbg_bitmap_q[63:32];
      default:            mapped = 1'b0;
    endcase
  end

  // WRITE CLAMPS
  // A written word outside a field's range saturates instead of losing its upper bits.
  logic        access_err;
  logic        write_take;
  logic [13:0] rto_min_written;
  logic [12:0] rto_max_written;
  logic [6:0]  init_cwnd_written;

  assign access_err = ~ready_core | ~mapped;
  assign write_take = take & cross_write & ~access_err;

  always_comb begin
    if (cross_wdata < 32'd20) begin
      rto_min_written = 14'd20;
    end else if (cross_wdata > 32'd16383) begin
      rto_min_written = 14'd16383;
    end else begin
      rto_min_written = cross_wdata[13:0];
    end
  end

  always_comb begin
    if (cross_wdata > 32'd8191) begin
      rto_max_written = 13'd8191;
    end else begin
      rto_max_written = cross_wdata[12:0];
    end
  end

  always_comb begin
    if (cross_wdata == 32'd0) begin
      init_cwnd_written = 7'd1;
    end else if (cross_wdata > 32'd64) begin
      init_cwnd_written = 7'd64;
    end else begin
      init_cwnd_written = cross_wdata[6:0];
    end
  end

  // FILING FLOOR
  // The floor is stored with the write that changes it, to keep the clamp out of EX.
  function automatic logic [13:0] floor_of(input logic [13:0] minimum, input logic [12:0] maximum);
    logic [13:0] ceiling;
    ceiling = (maximum == 13'd0) ? 14'd1 : {1'b0, maximum};
    return (minimum > ceiling) ? ceiling : minimum;
  endfunction

  // ACCESS REGISTERS
  // Configuration and the crossing's held answer change only when an access is taken.
  logic        access_clk;
  logic [31:0] rdata_q;
  logic        err_q;

  rte_clock_gate u_access_cg (
    .clk    (clk),
    .enable (rst | take),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      rdata_q <= '0;
      err_q <= 1'b0;
      time_inc_q <= TIME_INC_RESET;
      rto_min_q <= RTO_MIN_RESET;
      rto_max_q <= RTO_MAX_RESET;
      rto_floor_q <= floor_of(RTO_MIN_RESET, RTO_MAX_RESET);
      retry_limit_q <= RETRY_LIMIT_RESET;
      init_cwnd_q <= INIT_CWND_RESET;
      init_srtt_q <= INIT_SRTT_RESET;
      init_rttvar_q <= INIT_RTTVAR_RESET;
    end else if (take) begin
      rdata_q <= read_data;
      err_q <= access_err;
      if (write_take) begin
        case (cross_addr)
          ADDR_TIME_INC:    time_inc_q <= cross_wdata;
          ADDR_RTO_MIN: begin
            rto_min_q <= rto_min_written;
            rto_floor_q <= floor_of(rto_min_written, rto_max_q);
          end
          ADDR_RTO_MAX: begin
            rto_max_q <= rto_max_written;
            rto_floor_q <= floor_of(rto_min_q, rto_max_written);
          end
          ADDR_RETRY_LIMIT: retry_limit_q <= cross_wdata[2:0];
          ADDR_INIT_CWND:   init_cwnd_q <= init_cwnd_written;
          ADDR_INIT_SRTT:   init_srtt_q <= cross_wdata[15:0];
          ADDR_INIT_RTTVAR: init_rttvar_q <= cross_wdata[15:0];
          default:          ;
        endcase
      end
    end
  end

  // COUNTERS
  logic                counter_clk;
  logic [COUNTERS-1:0] increments;

  assign increments[SEND_APPLIED] = inc_send_applied;
  assign increments[SEND_REJECTED] = inc_send_rejected;
  assign increments[ACK_APPLIED] = inc_ack_applied;
  assign increments[ACK_REJECTED] = inc_ack_rejected;
  assign increments[ID_REJECTED] = inc_id_rejected;
  assign increments[RTX_FAST] = inc_rtx_fast;
  assign increments[RTX_TIMEOUT] = inc_rtx_timeout;
  assign increments[CONN_FAILED] = inc_conn_failed;

  rte_clock_gate u_counter_cg (
    .clk    (clk),
    .enable (rst | (|increments)),
    .scan_en(scan_en),
    .gclk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter_q[i] <= '0;
      end else if (increments[i]) begin
        counter_q[i] <= counter_q[i] + 32'd1;
      end
    end
  end

  // WALKER LAG
  always_ff @(posedge clk) begin
    if (rst) begin
      lag_max_q <= '0;
    end else if (lag_us > lag_max_q) begin
      lag_max_q <= lag_us;
    end
  end

  // DEBUG READ
  logic dbg_start;
  logic dbg_capture;
  logic debug_clk;

  assign dbg_start = write_take & (cross_addr == ADDR_DBG_CONN) & ~dbg_busy_q;
  assign dbg_capture = dbg_done & dbg_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_busy_q <= 1'b0;
      dbg_invalid_q <= 1'b0;
      dbg_conn_q <= '0;
    end else if (dbg_start) begin
      dbg_busy_q <= 1'b1;
      dbg_invalid_q <= 1'b0;
      dbg_conn_q <= cross_wdata[10:0];
    end else if (dbg_capture) begin
      dbg_busy_q <= 1'b0;
      dbg_invalid_q <= dbg_invalid;
    end
  end

  rte_clock_gate u_debug_cg (
    .clk    (clk),
    .enable (rst | dbg_capture),
    .scan_en(scan_en),
    .gclk   (debug_clk)
  );

  // A read beyond the capacity returns zeros whatever the pipeline carried.
  always_ff @(posedge debug_clk) begin
    if (rst) begin
      dbg_state_q <= '0;
      dbg_bitmap_q <= '0;
    end else if (dbg_capture) begin
      dbg_state_q <= dbg_invalid ? '0 : dbg_state;
      dbg_bitmap_q <= dbg_invalid ? '0 : dbg_bitmap;
    end
  end

  // OUTPUTS
  assign time_inc = time_inc_q;
  assign rto_min = rto_min_q;
  assign rto_max = rto_max_q;
  assign rto_floor = rto_floor_q;
  assign retry_limit = retry_limit_q;
  assign init_cwnd = init_cwnd_q;
  assign init_srtt = init_srtt_q;
  assign init_rttvar = init_rttvar_q;
  assign dbg_req = dbg_busy_q;
  assign dbg_conn = dbg_conn_q;
  assign cross_ack = ack_q;
  assign cross_rdata = rdata_q;
  assign cross_err = err_q;
  assign cross_busy = busy_q;

endmodule
