// Time base, timing wheel walker, start queue and the two wheel macros.
module rte_wheel (
  input  logic        clk,
  input  logic        start_clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        sweep,
  input  logic [7:0]  sweep_row,
  input  logic [31:0] time_inc,
  output logic [23:0] send_time,
  output logic [13:0] now,
  output logic [13:0] walker,
  output logic [13:0] wheel_time,
  output logic [13:0] lag,
  output logic        walk_coarse,

  // WALKER STEPS
  output logic        walk_head,
  output logic        walk_pop,
  output logic [10:0] walk_conn,
  input  logic        issue_head,
  input  logic        issue_pop,
  input  logic        link_pending,
  input  logic        ex_pop,
  input  logic [11:0] ex_link,
  input  logic        wb_head,

  // WHEEL ACCESS
  input  logic        wheel_read,
  input  logic        wheel_coarse,
  input  logic [7:0]  wheel_bucket,
  input  logic        wb_wheel_write,
  input  logic        wb_filing,
  input  logic        wb_wheel_coarse,
  input  logic [7:0]  wb_wheel_bucket,
  input  logic [10:0] wb_conn,
  output logic [11:0] wheel_head,

  // START QUEUE
  input  logic        start_push,
  input  logic [10:0] start_push_conn,
  input  logic        issue_file,
  output logic [4:0]  start_count,
  output logic [10:0] start_conn
);

  // TIME BASE
  // The carry is registered to keep the phase adder and the unit counter apart,
  // so send_time follows its carry by a cycle.
  logic [31:0] phase;
  logic [32:0] phase_sum;
  logic        phase_carry;

  assign phase_sum = {1'b0, phase} + {1'b0, time_inc};
  assign now = send_time[16:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 32'd0;
      phase_carry <= 1'b0;
      send_time <= 24'd0;
    end else begin
      phase <= phase_sum[31:0];
      phase_carry <= phase_sum[32];
      if (phase_carry) begin
        send_time <= send_time + 24'd1;
      end
    end
  end

  // WHEEL TIME
  // Deadlines count from the wheel time, which follows now one tick at a time but
  // stays within 32 us of the walker. Ticks beyond that are dropped, so a walker that
  // catches up after a long hold never makes new deadlines early.
  localparam logic [13:0] LAG_LIMIT = 14'd32;

  logic tick;

  assign tick = phase_carry && send_time[2:0] == 3'b111;
  assign lag = wheel_time - walker;

  always_ff @(posedge clk) begin
    if (rst) begin
      wheel_time <= 14'd0;
    end else if (tick && lag < LAG_LIMIT) begin
      wheel_time <= wheel_time + 14'd1;
    end
  end

  // WALKER
  // A pop's link reaches the EX register in time for the next timer slot, so
  // the chain is taken from there while the pop is in EX.
  localparam logic [1:0] WALK_HEAD = 2'd0;
  localparam logic [1:0] WALK_WAIT = 2'd1;
  localparam logic [1:0] WALK_CHAIN = 2'd2;
  localparam logic [1:0] WALK_DONE = 2'd3;

  logic [1:0]  walk_state;
  logic        chain_valid;
  logic [10:0] chain_conn;
  logic        chain_live;
  logic        chain_end;
  logic        list_end;

  assign chain_live = ex_pop ? ex_link[11] : chain_valid;
  assign walk_conn = ex_pop ? ex_link[10:0] : chain_conn;
  assign walk_head = walk_state == WALK_HEAD;
  assign walk_pop = walk_state == WALK_CHAIN && chain_live && !link_pending;
  assign chain_end = walk_state == WALK_CHAIN && !chain_live && !link_pending;
  assign list_end = chain_end || (walk_state == WALK_WAIT && wb_head && !wheel_head[11]);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_HEAD;
      walk_coarse <= 1'b1;
      walker <= 14'd0;
      chain_valid <= 1'b0;
    end else begin
      if (wb_head) begin
        chain_valid <= wheel_head[11];
      end else if (issue_pop) begin
        chain_valid <= 1'b0;
      end else if (ex_pop) begin
        chain_valid <= ex_link[11];
      end
      // An empty list ends in the cycle its head is read, so an empty bucket
      // costs the walker two timer slots.
      if (walk_state == WALK_HEAD && issue_head) begin
        walk_state <= WALK_WAIT;
      end else if (walk_state == WALK_WAIT && wb_head && wheel_head[11]) begin
        walk_state <= WALK_CHAIN;
      end else if (list_end && walk_coarse) begin
        walk_state <= WALK_HEAD;
        walk_coarse <= 1'b0;
      end else if ((list_end || walk_state == WALK_DONE) && wheel_time != walker) begin
        walker <= walker + 14'd1;
        walk_coarse <= walker[7:0] == 8'hFF;
        walk_state <= WALK_HEAD;
      end else if (list_end) begin
        walk_state <= WALK_DONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_head) begin
      chain_conn <= wheel_head[10:0];
    end else if (ex_pop) begin
      chain_conn <= ex_link[10:0];
    end
  end

  // WHEEL MACROS
  // The sweep clears every bucket, which is only the first 64 rows of the coarse wheel.
  logic [11:0] head_word;
  logic        fine_ce;
  logic        fine_we;
  logic [7:0]  fine_addr;
  logic        coarse_ce;
  logic        coarse_we;
  logic [5:0]  coarse_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] fine_rdata;
  logic [27:0] coarse_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_word = {wb_filing, wb_filing ? wb_conn : 11'd0};

  assign fine_we = sweep || (wb_wheel_write && !wb_wheel_coarse);
  assign fine_ce = fine_we || (wheel_read && !wheel_coarse);
  assign fine_addr = sweep ? sweep_row : fine_we ? wb_wheel_bucket : wheel_bucket;

  assign coarse_we = (sweep && sweep_row[7:6] == 2'd0) || (wb_wheel_write && wb_wheel_coarse);
  assign coarse_ce = coarse_we || (wheel_read && wheel_coarse);
  assign coarse_addr = sweep ? sweep_row[5:0] : coarse_we ? wb_wheel_bucket[5:0] : wheel_bucket[5:0];

  rte_sram_256x32 u_fine (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (fine_ce),
    .we      (fine_we),
    .addr    (fine_addr),
    .wdata   ({20'd0, head_word}),
    .rdata   (fine_rdata)
  );

  rte_sram_64x28 u_coarse (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (coarse_ce),
    .we      (coarse_we),
    .addr    (coarse_addr),
    .wdata   ({16'd0, head_word}),
    .rdata   (coarse_rdata)
  );

  assign wheel_head = wb_wheel_coarse ? coarse_rdata[11:0] : fine_rdata[11:0];

  // START QUEUE
  rte_start_queue u_start_queue (
    .clk       (start_clk),
    .rst       (rst),
    .push      (start_push),
    .push_conn (start_push_conn),
    .pop       (issue_file),
    .count     (start_count),
    .head      (start_conn)
  );

endmodule
