// Kinghorn-RTE top: acknowledgment and retransmission engine of one 200 Gb/s port.
module kinghorn_rte #(
  parameter int NUM_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // ACK RECORDS
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [127:0] ack_data,

  // SEND RECORDS AND TIME BASE
  input  logic         send_valid,
  output logic         send_ready,
  input  logic [63:0]  send_data,
  output logic [23:0]  send_time,

  // RETRANSMIT REQUESTS AND COMPLETIONS
  output logic         rtx_valid,
  input  logic         rtx_ready,
  output logic [63:0]  rtx_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam logic [2:0] KIND_POP = 3'd2;
  localparam logic [2:0] KIND_HEAD = 3'd5;

  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst;
  logic fab_rst;

  logic core_held_n;
  logic fab_held_n;

  rte_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n),
    .held_n    (core_held_n)
  );

  rte_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_pin_n (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_rst_sync_n),
    .held_n    (fab_held_n)
  );

  assign core_rst = !core_rst_sync_n;
  assign fab_rst = !fab_rst_sync_n;

  // PORT HANDSHAKES
  // The synchronous reset only acts at the next edge, so the handshake flops are also
  // masked by the synchroniser's own level, which falls as soon as core_rst_n does. The
  // level is taken ahead of the scan bypass, which would otherwise give the reset pins a
  // timed path to these outputs in scan shift.
  logic ack_ready_q;
  logic send_ready_q;
  logic rtx_valid_q;
  logic cpl_valid_q;

  assign ack_ready = ack_ready_q & core_held_n;
  assign send_ready = send_ready_q & core_held_n;
  assign rtx_valid = rtx_valid_q & core_held_n;
  assign cpl_valid = cpl_valid_q & core_held_n;

  // The AHB slave shows ready and OKAY from the moment fab_rst_n falls, for the same reason.
  logic ahb_hreadyout_q;
  logic ahb_hresp_q;

  assign ahb_hreadyout = ahb_hreadyout_q | !fab_held_n;
  assign ahb_hresp = ahb_hresp_q & fab_held_n;

  // INITIALISATION SWEEP AND FRAME SLOT
  logic       sweep;
  logic [7:0] sweep_row;
  logic       ready_core;
  logic [1:0] slot;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep <= 1'b1;
      sweep_row <= 8'd0;
      ready_core <= 1'b0;
      slot <= 2'd0;
    end else begin
      if (sweep) begin
        sweep_row <= sweep_row + 8'd1;
        if (sweep_row == 8'hFF) begin
          sweep <= 1'b0;
          ready_core <= 1'b1;
        end
      end
      if (ready_core) begin
        slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
      end
    end
  end

  // CONFIGURATION
  logic [31:0] time_inc;
  logic [13:0] rto_min;
  logic [12:0] rto_max;
  logic [13:0] rto_floor;
  logic [2:0]  retry_limit;
  logic [6:0]  init_cwnd;
  logic [15:0] init_srtt;
  logic [15:0] init_rttvar;

  // PORT BUFFERS
  logic         send_out_valid;
  logic [63:0]  send_out_data;
  logic         send_take;
  logic         ack_out_valid;
  logic [127:0] ack_out_data;
  logic [23:0]  ack_out_time;
  logic         ack_take;

  rte_send_in u_send_in (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .open       (ready_core),
    .send_valid (send_valid),
    .send_ready (send_ready_q),
    .send_data  (send_data),
    .out_valid  (send_out_valid),
    .out_data   (send_out_data),
    .out_take   (send_take)
  );

  rte_ack_in u_ack_in (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .open      (ready_core),
    .ack_valid (ack_valid),
    .ack_ready (ack_ready_q),
    .ack_data  (ack_data),
    .time_now  (send_time),
    .out_valid (ack_out_valid),
    .out_data  (ack_out_data),
    .out_time  (ack_out_time),
    .out_take  (ack_take)
  );

  // PIPELINE CLOCK
  // The event pipeline runs while a source waits or an event is in flight.
  logic                 pipe_clk;
  logic                 pipe_enable;
  logic                 walk_head;
  logic                 walk_pop;
  logic [4:0]           start_count;
  logic                 dbg_req;
  logic                 intake_busy;
  logic                 ra_valid;
  logic                 rd_valid;
  logic                 ex_valid;
  logic                 wb_valid;
  logic                 rc_valid;

  assign pipe_enable = core_rst || send_out_valid || ack_out_valid || walk_head || walk_pop
                    || start_count != 5'd0 || dbg_req || intake_busy
                    || ra_valid || rd_valid || ex_valid || wb_valid || rc_valid;

  rte_clock_gate u_pipe_gate (
    .clk     (core_clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // INTAKE
  logic [10:0]          walk_conn;
  logic                 issue_head;
  logic                 issue_pop;
  logic [10:0]          start_conn;
  logic                 issue_file;
  logic [10:0]          dbg_conn;
  logic                 dbg_reject;
  logic [4:0]           rtx_room;
  logic [4:0]           cpl_room;
  logic                 inc_id_rejected;

  logic [2:0]           ra_kind;
  logic [10:0]          ra_conn;
  logic [NUM_BANKS-1:0] ra_bank;
  logic [7:0]           ra_row;
  logic                 ra_read;
  logic                 ra_skip;
  logic                 ra_same1;
  logic                 ra_same2;
  logic [1:0]           ra_type;
  logic [23:0]          ra_psn;
  logic [62:0]          ra_sack;
  logic [15:0]          ra_sample;

  logic [2:0]           rd_kind;
  logic [10:0]          rd_conn;
  logic [2:0]           ex_kind;
  logic [10:0]          ex_conn;
  logic [NUM_BANKS-1:0] ex_bank;
  logic [7:0]           ex_row;
  logic                 ex_same1;
  logic                 ex_same2;
  logic [1:0]           ex_type;
  logic [23:0]          ex_psn;
  logic [62:0]          ex_sack;
  logic [15:0]          ex_sample;
  logic [186:0]         ex_word;

  logic                 wb_write;
  logic [2:0]           wb_kind;
  logic [10:0]          wb_conn;
  logic [NUM_BANKS-1:0] wb_bank;
  logic [7:0]           wb_row;
  logic                 wb_same1;
  logic                 wb_same2;
  logic                 wb_open;
  logic [146:0]         wb_early;
  logic [39:0]          wb_late;
  logic                 wb_applied;
  logic [6:0]           wb_advance;
  logic                 wb_timeout;
  logic                 wb_fail;
  logic                 wb_filing;
  logic                 wb_wheel_coarse;
  logic [7:0]           wb_wheel_bucket;
  logic                 wb_start_push;

  logic [2:0]           rc_kind;
  logic [191:0]         rc_word;

  rte_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_intake (
    .clk             (pipe_clk),
    .rst             (core_rst),
    .ready           (ready_core),
    .slot            (slot),
    .send_valid      (send_out_valid),
    .send_data       (send_out_data),
    .send_take       (send_take),
    .ack_valid       (ack_out_valid),
    .ack_data        (ack_out_data),
    .ack_time        (ack_out_time),
    .ack_take        (ack_take),
    .walk_head       (walk_head),
    .walk_pop        (walk_pop),
    .walk_conn       (walk_conn),
    .issue_head      (issue_head),
    .issue_pop       (issue_pop),
    .start_count     (start_count),
    .start_conn      (start_conn),
    .issue_file      (issue_file),
    .dbg_req         (dbg_req),
    .dbg_conn        (dbg_conn),
    .dbg_reject      (dbg_reject),
    .busy            (intake_busy),
    .rtx_room        (rtx_room),
    .cpl_room        (cpl_room),
    .rd_valid        (rd_valid),
    .rd_kind         (rd_kind),
    .rd_conn         (rd_conn),
    .ex_valid        (ex_valid),
    .ex_kind         (ex_kind),
    .ex_conn         (ex_conn),
    .ex_bank         (ex_bank),
    .wb_valid        (wb_valid),
    .wb_kind         (wb_kind),
    .rc_valid        (rc_valid),
    .rc_kind         (rc_kind),
    .ra_valid        (ra_valid),
    .ra_kind         (ra_kind),
    .ra_conn         (ra_conn),
    .ra_bank         (ra_bank),
    .ra_row          (ra_row),
    .ra_read         (ra_read),
    .ra_skip         (ra_skip),
    .ra_same1        (ra_same1),
    .ra_same2        (ra_same2),
    .ra_type         (ra_type),
    .ra_psn          (ra_psn),
    .ra_sack         (ra_sack),
    .ra_sample       (ra_sample),
    .inc_id_rejected (inc_id_rejected)
  );

  // STATE BANKS
  // The sweep writes zeros through the shared write word.
  logic [191:0]             write_word;
  logic [NUM_BANKS*192-1:0] bank_rdata;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    rte_bank u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .read       (ra_read && ra_bank[bank]),
      .read_row   (ra_row),
      .write      (wb_write && wb_bank[bank]),
      .write_row  (wb_row),
      .write_word (write_word),
      .sweep      (sweep),
      .sweep_row  (sweep_row),
      .read_word  (bank_rdata[bank*192 +: 192])
    );
  end

  // READ STAGE
  rte_read #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read (
    .clk        (pipe_clk),
    .rst        (core_rst),
    .ra_valid   (ra_valid),
    .ra_kind    (ra_kind),
    .ra_conn    (ra_conn),
    .ra_bank    (ra_bank),
    .ra_row     (ra_row),
    .ra_read    (ra_read),
    .ra_skip    (ra_skip),
    .ra_same1   (ra_same1),
    .ra_same2   (ra_same2),
    .ra_type    (ra_type),
    .ra_psn     (ra_psn),
    .ra_sack    (ra_sack),
    .ra_sample  (ra_sample),
    .bank_rdata (bank_rdata),
    .rc_word    (rc_word),
    .wb_early   (wb_early),
    .rd_valid   (rd_valid),
    .rd_kind    (rd_kind),
    .rd_conn    (rd_conn),
    .ex_valid   (ex_valid),
    .ex_kind    (ex_kind),
    .ex_conn    (ex_conn),
    .ex_bank    (ex_bank),
    .ex_row     (ex_row),
    .ex_same1   (ex_same1),
    .ex_same2   (ex_same2),
    .ex_type    (ex_type),
    .ex_psn     (ex_psn),
    .ex_sack    (ex_sack),
    .ex_sample  (ex_sample),
    .ex_word    (ex_word)
  );

  // EXECUTE STAGE
  logic [13:0] walker;
  logic [13:0] wheel_time;
  logic [13:0] walker_lag;
  logic        walk_coarse;
  logic        wheel_read;
  logic        wheel_coarse;
  logic [7:0]  wheel_bucket;

  rte_merge #(
    .NUM_BANKS (NUM_BANKS)
  ) u_merge (
    .clk             (pipe_clk),
    .rst             (core_rst),
    .walker          (walker),
    .wheel_time      (wheel_time),
    .walk_coarse     (walk_coarse),
    .rto_min         (rto_min),
    .rto_max         (rto_max),
    .rto_floor       (rto_floor),
    .retry_limit     (retry_limit),
    .init_srtt       (init_srtt),
    .init_rttvar     (init_rttvar),
    .ex_valid        (ex_valid),
    .ex_kind         (ex_kind),
    .ex_conn         (ex_conn),
    .ex_bank         (ex_bank),
    .ex_row          (ex_row),
    .ex_same1        (ex_same1),
    .ex_same2        (ex_same2),
    .ex_type         (ex_type),
    .ex_psn          (ex_psn),
    .ex_sack         (ex_sack),
    .ex_sample       (ex_sample),
    .ex_word         (ex_word),
    .wheel_read      (wheel_read),
    .wheel_coarse    (wheel_coarse),
    .wheel_bucket    (wheel_bucket),
    .wb_valid        (wb_valid),
    .wb_write        (wb_write),
    .wb_kind         (wb_kind),
    .wb_conn         (wb_conn),
    .wb_bank         (wb_bank),
    .wb_row          (wb_row),
    .wb_same1        (wb_same1),
    .wb_same2        (wb_same2),
    .wb_open         (wb_open),
    .wb_early        (wb_early),
    .wb_late         (wb_late),
    .wb_applied      (wb_applied),
    .wb_advance      (wb_advance),
    .wb_timeout      (wb_timeout),
    .wb_fail         (wb_fail),
    .wb_filing       (wb_filing),
    .wb_wheel_coarse (wb_wheel_coarse),
    .wb_wheel_bucket (wb_wheel_bucket),
    .wb_start_push   (wb_start_push)
  );

  // WRITE-BACK STAGE
  logic [11:0]  wheel_head;
  logic         rtx_push;
  logic [63:0]  rtx_push_data;
  logic         cpl_push;
  logic [63:0]  cpl_push_data;
  logic         inc_send_applied;
  logic         inc_send_rejected;
  logic         inc_ack_applied;
  logic         inc_ack_rejected;
  logic         inc_rtx_fast;
  logic         inc_rtx_timeout;
  logic         inc_conn_failed;
  logic         dbg_read_done;

  rte_writeback u_writeback (
    .clk               (pipe_clk),
    .rst               (core_rst),
    .sweep             (sweep),
    .init_cwnd         (init_cwnd),
    .wb_valid          (wb_valid),
    .wb_kind           (wb_kind),
    .wb_conn           (wb_conn),
    .wb_same1          (wb_same1),
    .wb_same2          (wb_same2),
    .wb_open           (wb_open),
    .wb_early          (wb_early),
    .wb_late           (wb_late),
    .wb_applied        (wb_applied),
    .wb_advance        (wb_advance),
    .wb_timeout        (wb_timeout),
    .wb_fail           (wb_fail),
    .wb_filing         (wb_filing),
    .wheel_head        (wheel_head),
    .write_word        (write_word),
    .rc_valid          (rc_valid),
    .rc_kind           (rc_kind),
    .rc_word           (rc_word),
    .rtx_push          (rtx_push),
    .rtx_data          (rtx_push_data),
    .cpl_push          (cpl_push),
    .cpl_data          (cpl_push_data),
    .inc_send_applied  (inc_send_applied),
    .inc_send_rejected (inc_send_rejected),
    .inc_ack_applied   (inc_ack_applied),
    .inc_ack_rejected  (inc_ack_rejected),
    .inc_rtx_fast      (inc_rtx_fast),
    .inc_rtx_timeout   (inc_rtx_timeout),
    .inc_conn_failed   (inc_conn_failed),
    .dbg_done          (dbg_read_done)
  );

  // TIMING WHEEL
  logic start_clk;
  logic start_enable;
  logic [13:0] now;

  assign start_enable = core_rst || wb_start_push || issue_file;

  rte_clock_gate u_start_gate (
    .clk     (core_clk),
    .enable  (start_enable),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  rte_wheel u_wheel (
    .clk             (core_clk),
    .start_clk       (start_clk),
    .scan_en         (scan_en),
    .rst             (core_rst),
    .sweep           (sweep),
    .sweep_row       (sweep_row),
    .time_inc        (time_inc),
    .send_time       (send_time),
    .now             (now),
    .walker          (walker),
    .wheel_time      (wheel_time),
    .lag             (walker_lag),
    .walk_coarse     (walk_coarse),
    .walk_head       (walk_head),
    .walk_pop        (walk_pop),
    .walk_conn       (walk_conn),
    .issue_head      (issue_head),
    .issue_pop       (issue_pop),
    .link_pending    ((ra_valid && ra_kind == KIND_POP) || (rd_valid && rd_kind == KIND_POP)),
    .ex_pop          (ex_valid && ex_kind == KIND_POP),
    .ex_link         (ex_word[94:83]),
    .wb_head         (wb_valid && wb_kind == KIND_HEAD),
    .wheel_read      (wheel_read),
    .wheel_coarse    (wheel_coarse),
    .wheel_bucket    (wheel_bucket),
    .wb_wheel_write  (wb_filing || (wb_valid && wb_kind == KIND_HEAD)),
    .wb_filing       (wb_filing),
    .wb_wheel_coarse (wb_wheel_coarse),
    .wb_wheel_bucket (wb_wheel_bucket),
    .wb_conn         (wb_conn),
    .wheel_head      (wheel_head),
    .start_push      (wb_start_push),
    .start_push_conn (wb_conn),
    .issue_file      (issue_file),
    .start_count     (start_count),
    .start_conn      (start_conn)
  );

  // OUTPUT QUEUES
  rte_rtx_out u_rtx_out (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (rtx_push),
    .push_data (rtx_push_data),
    .room      (rtx_room),
    .rtx_valid (rtx_valid_q),
    .rtx_ready (rtx_ready),
    .rtx_data  (rtx_data)
  );

  rte_cpl_out u_cpl_out (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .push      (cpl_push),
    .push_data (cpl_push_data),
    .room      (cpl_room),
    .cpl_valid (cpl_valid_q),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  // REGISTERS AND HOST PORT
  logic        cross_req;
  logic [11:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_err;
  logic        cross_busy;

  rte_regs u_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ready_core        (ready_core),
    .time_inc          (time_inc),
    .rto_min           (rto_min),
    .rto_max           (rto_max),
    .rto_floor         (rto_floor),
    .retry_limit       (retry_limit),
    .init_cwnd         (init_cwnd),
    .init_srtt         (init_srtt),
    .init_rttvar       (init_rttvar),
    .inc_send_applied  (inc_send_applied),
    .inc_send_rejected (inc_send_rejected),
    .inc_ack_applied   (inc_ack_applied),
    .inc_ack_rejected  (inc_ack_rejected),
    .inc_id_rejected   (inc_id_rejected),
    .inc_rtx_fast      (inc_rtx_fast),
    .inc_rtx_timeout   (inc_rtx_timeout),
    .inc_conn_failed   (inc_conn_failed),
    .now_us            (now),
    .walker_us         (walker),
    .lag_us            (walker_lag),
    .dbg_req           (dbg_req),
    .dbg_conn          (dbg_conn),
    .dbg_done          (dbg_read_done || dbg_reject),
    .dbg_invalid       (dbg_reject),
    .dbg_state         (rc_word[127:0]),
    .dbg_bitmap        (rc_word[191:128]),
    .cross_req         (cross_req),
    .cross_addr        (cross_addr),
    .cross_write       (cross_write),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_rdata       (cross_rdata),
    .cross_err         (cross_err),
    .cross_busy        (cross_busy)
  );

  rte_host u_host (
    .fab_clk        (fab_clk),
    .fab_rst        (fab_rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout_q),
    .ahb_hresp      (ahb_hresp_q),
    .core_ready_raw (ready_core),
    .cross_req      (cross_req),
    .cross_addr     (cross_addr),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata),
    .cross_ack_raw  (cross_ack),
    .cross_rdata    (cross_rdata),
    .cross_err      (cross_err),
    .cross_busy_raw (cross_busy)
  );

endmodule
