// AHB-Lite slave on the fabric clock and the fabric side of the register crossing.
module rte_host (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Bursts are served as single transfers, so only the top bit of htrans is read, and neither burst type nor
  // protection.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_ready_raw,
  output logic        cross_req,
  output logic [11:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack_raw,
  input  logic [31:0] cross_rdata,
  input  logic        cross_err,
  input  logic        cross_busy_raw
);

  localparam logic [31:0] BLOCK_ID    = 32'h4B52_5445;
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [2:0]  SIZE_WORD   = 3'd2;

  // STATES
  localparam logic [2:0] STATE_IDLE         = 3'd0;  // no data phase, or a zero-wait one
  localparam logic [2:0] STATE_START        = 3'd1;  // core access waiting for an idle crossing
  localparam logic [2:0] STATE_WAIT         = 3'd2;  // request raised, waiting for ack
  localparam logic [2:0] STATE_ERROR_FIRST  = 3'd3;
  localparam logic [2:0] STATE_ERROR_SECOND = 3'd4;

  // SYNCHRONISERS
  // These levels come from the core domain, so a fabric reset leaves their synchronisers running. The fabric side
  // then sees the core as it is in the first cycle after its own reset.
  logic core_ready_sync;
  logic ack_sync;
  logic busy_sync;

  rte_sync u_ready_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .d  (core_ready_raw),
    .q  (core_ready_sync)
  );

  rte_sync u_ack_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .d  (cross_ack_raw),
    .q  (ack_sync)
  );

  rte_sync u_busy_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .d  (cross_busy_raw),
    .q  (busy_sync)
  );

  // ADDRESS PHASE
  logic [2:0]  state_q;
  logic        hreadyout_q;
  logic        start;
  logic        transfer_bad;
  logic        transfer_local;
  logic [31:0] local_data;

  assign start = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
  assign transfer_bad = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00);
  assign transfer_local = (ahb_haddr == ADDR_ID) | (ahb_haddr == ADDR_STATUS);
  assign local_data = (ahb_haddr == ADDR_ID) ? BLOCK_ID : {31'd0, core_ready_sync};

  // DATA PHASE
  // A new request waits until the core has dropped ack and busy from the last one, which may have been abandoned by
  // a fabric reset.
  logic        crossing_idle;
  logic [2:0]  state_next;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        req_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [11:0] phase_addr_q;
  logic        phase_write_q;

  // A request cut short by a fabric reset can still reach the core and be answered after the
  // reset ends, too late for ack and busy to show it yet. The settle count holds new requests
  // for seven fab_clk cycles after the reset, which covers two core_clk synchroniser edges, the
  // one-cycle access and two fab_clk synchroniser edges for the answer.
  logic [2:0] settle_q;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      settle_q <= 3'd7;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign crossing_idle = ~ack_sync & ~busy_sync & (settle_q == 3'd0);

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE, STATE_ERROR_SECOND: begin
        state_next = STATE_IDLE;
        if (start) begin
          if (transfer_bad) begin
            state_next = STATE_ERROR_FIRST;
          end else if (!transfer_local) begin
            state_next = STATE_START;
          end
        end
      end
      STATE_START: begin
        if (!core_ready_sync) begin
          state_next = STATE_ERROR_FIRST;
        end else if (crossing_idle) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (!core_ready_sync) begin
          state_next = STATE_ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = cross_err ? STATE_ERROR_FIRST : STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_SECOND;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      state_q <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_SECOND);
      hresp_q <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_SECOND);
      req_q <= state_next == STATE_WAIT;
    end
  end

  // HELD TRANSFER
  // The read data is taken only under a synchronised ack.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      hrdata_q <= '0;
      phase_addr_q <= '0;
      phase_write_q <= 1'b0;
    end else begin
      if (start && transfer_local && !transfer_bad && !ahb_hwrite) begin
        hrdata_q <= local_data;
      end else if (state_q == STATE_WAIT && ack_sync && !write_q) begin
        hrdata_q <= cross_rdata;
      end
      if (start && !transfer_local && !transfer_bad) begin
        phase_addr_q <= ahb_haddr;
        phase_write_q <= ahb_hwrite;
      end
    end
  end

  // The request's address, direction and write data have no reset and load only as a request starts, with the
  // crossing idle. A fabric reset under a standing request then leaves them as the core may still be taking them.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst && state_q == STATE_START && state_next == STATE_WAIT) begin
      addr_q <= phase_addr_q;
      write_q <= phase_write_q;
      wdata_q <= ahb_hwdata;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign cross_req = req_q;
  assign cross_addr = addr_q;
  assign cross_write = write_q;
  assign cross_wdata = wdata_q;

endmodule
