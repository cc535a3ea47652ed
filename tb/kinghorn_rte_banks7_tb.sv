`timescale 1ns/1ps
module kinghorn_rte_banks7_tb;
  import rte_ref_pkg::*;

  localparam int BANKS = 7;
  localparam int CAPACITY = 256 * BANKS;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial forever #0.56 core_clk = ~core_clk;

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
  logic [63:0]  rtx_data;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  kinghorn_rte #(.NUM_BANKS(BANKS)) dut (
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
    .rtx_ready     (1'b1),
    .rtx_data      (rtx_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_data      (cpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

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

  rte_ref_model model;
  int           errors = 0;
  bit [63:0]    expected_out[$];

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL t=%0t: %s", $time, text);
  endfunction

  // OUTPUTS
  // rtx_ready and cpl_ready are tied high, so every record transfers when
  // it appears.
  always @(negedge core_clk) begin
    #0.28;
    if (core_rst_n && rtx_valid) begin
      if (expected_out.size() == 0 || expected_out[0] !== rtx_data) fail($sformatf("unexpected %s", rtx_text(rtx_data)));
      else void'(expected_out.pop_front());
    end
    if (core_rst_n && cpl_valid) begin
      if (expected_out.size() == 0 || expected_out[0] !== cpl_data) fail($sformatf("unexpected %s", cpl_text(cpl_data)));
      else void'(expected_out.pop_front());
    end
  end

  // INPUTS
  // Driven on the falling edge and sampled a quarter cycle before the rising
  // edge, as in the main testbench.
  task automatic send(bit [1:0] kind, int conn, bit [23:0] psn);
    result_t r;
    bit      ready;
    @(negedge core_clk);
    send_valid = 1'b1;
    send_data  = make_send(kind, conn, psn);
    forever begin
      #0.28;
      ready = send_ready;
      @(posedge core_clk);
      if (ready) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    send_valid = 1'b0;
    r = model.send(send_data, 0, 0, 0, 0);
    repeat (12) @(posedge core_clk);
  endtask

  task automatic ack(int conn, bit [23:0] cum);
    result_t   r;
    bit        ready;
    bit [23:0] t_acc;
    @(negedge core_clk);
    ack_valid = 1'b1;
    ack_data  = make_ack(conn, cum, 64'h0, send_time - 24'd3);
    forever begin
      #0.28;
      ready = ack_ready;
      t_acc = send_time;
      @(posedge core_clk);
      if (ready) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    ack_valid = 1'b0;
    r = model.ack(ack_data, t_acc, 0, 0, 0, 0);
    if (r.has_rtx) expected_out.push_back(r.rtx);
    if (r.has_cpl) expected_out.push_back(r.cpl);
    repeat (24) @(posedge core_clk);
  endtask

  task automatic check_conn(int conn);
    bit [31:0]  value;
    bit [127:0] word;
    bit [63:0]  bitmap;
    string      diff;
    ahb.write_ok(REG_DBG_CONN, 32'(conn));
    do ahb.read_ok(REG_DBG_CONN, value); while (value[31]);
    if (value[30] != (conn >= CAPACITY)) fail($sformatf("DBG_CONN bit 30 is %0d for conn %0d", value[30], conn));
    for (int i = 0; i < 4; i++) begin
      ahb.read_ok(REG_DBG_STATE0 + 12'(4 * i), value);
      word[32 * i +: 32] = value;
    end
    for (int i = 0; i < 2; i++) begin
      ahb.read_ok(REG_DBG_BITMAP0 + 12'(4 * i), value);
      bitmap[32 * i +: 32] = value;
    end
    if (conn >= CAPACITY) begin
      if (word !== 0 || bitmap !== 0) fail($sformatf("debug read of conn %0d beyond the capacity returns data", conn));
    end else begin
      diff = compare_state(model.conns[conn], word, bitmap);
      if (diff != "") fail($sformatf("debug read of conn %0d:%s", conn, diff));
    end
  endtask

  initial begin
    bit [31:0] value;
    model = new(CAPACITY);
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!send_ready) @(posedge core_clk);

    // ids 0 and 1791 are the first and last of the capacity; 1792 lands on
    // row 0 of bank 0, where connection 0 lives, if it is not rejected
    send(SEND_OPEN, 0, 24'd100);
    send(SEND_DATA, 0, 24'd100);
    send(SEND_OPEN, CAPACITY - 1, 24'd5);
    send(SEND_DATA, CAPACITY - 1, 24'd5);
    send(SEND_OPEN, CAPACITY, 24'd999);
    send(SEND_DATA, CAPACITY, 24'd999);
    send(SEND_CLOSE, CAPACITY + 7, 24'd0);
    send(SEND_OPEN, 2047, 24'd1);
    ack(CAPACITY, 24'd1000);
    ack(2047, 24'd2);
    ack(CAPACITY - 1, 24'd6);
    repeat (100) @(posedge core_clk);
    if (expected_out.size() != 0) fail($sformatf("%0d expected records never appeared", expected_out.size()));

    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ahb.read_ok(REG_COUNTER0 + 12'(4 * i), value);
      if (value !== model.counters[i]) fail($sformatf("counter 0x%03h reads %0d, expected %0d", REG_COUNTER0 + 12'(4 * i), value, model.counters[i]));
    end
    if (model.counters[ID_REJECTED] != 6) fail("the model did not count six rejected ids");
    check_conn(0);
    check_conn(CAPACITY - 1);
    check_conn(CAPACITY);
    check_conn(2047);
    errors += ahb.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
