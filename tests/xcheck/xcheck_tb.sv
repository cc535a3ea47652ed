// Four-state check that no control output of kinghorn_rte is unknown once reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.12;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.05;   // inputs change this long after an edge
  localparam real SETTLE_NS = 0.01;        // outputs are judged this long after a change
  localparam int  RESET_EDGES = 4;         // edges in reset before the check starts

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  // DUT
  logic         ack_valid = 1'b0;
  wire          ack_ready;
  logic [127:0] ack_data = '0;
  logic         send_valid = 1'b0;
  wire          send_ready;
  logic [63:0]  send_data = '0;
  wire  [23:0]  send_time;
  wire          rtx_valid;
  logic         rtx_ready = 1'b0;
  wire  [63:0]  rtx_data;
  wire          cpl_valid;
  logic         cpl_ready = 1'b0;
  wire  [63:0]  cpl_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  kinghorn_rte dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_data     (ack_data),
    .send_valid   (send_valid),
    .send_ready   (send_ready),
    .send_data    (send_data),
    .send_time    (send_time),
    .rtx_valid    (rtx_valid),
    .rtx_ready    (rtx_ready),
    .rtx_data     (rtx_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // X MONITOR
  localparam int CONTROLS = 14;
  wire [CONTROLS-1:0] controls = {ack_ready, send_ready, rtx_valid, cpl_valid, ahb_hreadyout, ahb_hresp, scan_out};
  string control_names [CONTROLS] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                                      "scan_out[5]", "scan_out[6]", "scan_out[7]", "ahb_hresp", "ahb_hreadyout",
                                      "cpl_valid", "rtx_valid", "send_ready", "ack_ready"};
  bit      checking = 1'b0;
  longint  samples = 0;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime check_start;

  task automatic judge();
    #(SETTLE_NS);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("xcheck: %s is %b at %0.3f ns", control_names[i], controls[i], $realtime);
        end
        unknown[i]++;
      end
    end
  endtask

  always @(controls) if (checking) fork judge(); join_none
  always @(core_clk or fab_clk) if (checking) fork judge(); join_none

  // RANDOM NUMBERS
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // EVENT PORTS
  // Ready is read at the falling edge, which is the level that the rising
  // edge after it sees, and new records appear just after the rising edge.
  logic [63:0]  send_queue [$];
  logic [127:0] ack_queue [$];
  int           ready_percent = 70;
  int           sends_taken = 0;
  int           acks_taken = 0;
  int           rtx_taken = 0;
  int           cpl_taken = 0;
  int           ahb_transfers = 0;
  int           ahb_errors = 0;

  always begin
    bit taken;
    @(negedge core_clk);
    taken = send_valid && send_ready === 1'b1;
    sends_taken += taken;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    if (taken || !send_valid) begin
      send_valid = send_queue.size() > 0;
      if (send_valid) send_data = send_queue.pop_front();
    end
  end

  always begin
    bit taken;
    @(negedge core_clk);
    taken = ack_valid && ack_ready === 1'b1;
    acks_taken += taken;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    if (taken || !ack_valid) begin
      ack_valid = ack_queue.size() > 0;
      if (ack_valid) ack_data = ack_queue.pop_front();
    end
  end

  always begin
    @(negedge core_clk);
    rtx_taken += rtx_valid === 1'b1 && rtx_ready;
    cpl_taken += cpl_valid === 1'b1 && cpl_ready;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    rtx_ready = (next_random() % 100) < ready_percent;
    cpl_ready = (next_random() % 100) < ready_percent;
  end

  function automatic logic [63:0] send_record(int kind, int conn, int psn);
    return {2'(kind), 3'b000, 11'(conn), 24'd0, 24'(psn)};
  endfunction

  function automatic logic [127:0] ack_record(int conn, int cum, logic [63:0] sack);
    return {sack, 5'b00000, 11'(conn), send_time, 24'(cum)};
  endfunction

  // A burst of traffic over connections in every bank: opens, data, ACKs
  // with holes that ask for fast retransmits, duplicates, and closes.
  task automatic traffic(int first_conn, int packets);
    int conns [8];
    for (int i = 0; i < 8; i++) begin
      conns[i] = first_conn + 9 * i;
      send_queue.push_back(send_record(1, conns[i], 1000 * i));
    end
    for (int psn = 0; psn < packets; psn++) begin
      for (int i = 0; i < 8; i++) send_queue.push_back(send_record(0, conns[i], 1000 * i + psn));
    end
    wait (send_queue.size() == 0);
    repeat (60) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      ack_queue.push_back(ack_record(conns[i], 1000 * i + 2, 64'h0000_0000_0000_00F0));
      ack_queue.push_back(ack_record(conns[i], 1000 * i + 2, 64'h0000_0000_0000_00F0));
      ack_queue.push_back(ack_record(conns[i], 1000 * i + 5, 64'h0000_0000_0000_0002));
    end
    send_queue.push_back(send_record(3, conns[0], 0));
    send_queue.push_back(send_record(0, conns[1], 1000 + 200));
    wait (ack_queue.size() == 0 && send_queue.size() == 0);
    repeat (80) @(posedge core_clk);
    for (int i = 0; i < 8; i += 2) send_queue.push_back(send_record(2, conns[i], 0));
  endtask

  // AHB-LITE MASTER
  // Single transfers. A fabric reset ends the wait, as the slave then shows
  // hreadyout high.
  task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] write_data, bit [2:0] size,
                              output bit [31:0] read_data, output bit error);
    bit ready;
    @(posedge fab_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(negedge fab_clk);
      ready = ahb_hreadyout === 1'b1;
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do begin
      @(negedge fab_clk);
      ready = ahb_hreadyout === 1'b1;
      error = ahb_hresp === 1'b1;
      read_data = ahb_hrdata;
      @(posedge fab_clk);
      #(DRIVE_DELAY_NS);
    end while (!ready);
    ahb_transfers++;
    ahb_errors += error;
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, ignored, error);
  endtask

  task automatic wait_core_ready();
    bit [31:0] status = '0;
    int polls = 0;
    while (status[0] !== 1'b1) begin
      ahb_read(12'h004, status);
      polls++;
      if (polls > 1000) $fatal(1, "xcheck: STATUS never showed the core ready");
    end
  endtask

  task automatic register_traffic();
    bit [31:0] data;
    bit error;
    ahb_read(12'h000, data);
    ahb_write(12'h020, 32'd16);
    ahb_read(12'h020, data);
    ahb_read(12'h100, data);
    ahb_read(12'h108, data);
    ahb_write(12'h200, 32'd9);
    ahb_read(12'h200, data);
    ahb_read(12'h210, data);
    ahb_transfer(1'b0, 12'h001, 32'h0, 3'd0, data, error);
    ahb_transfer(1'b1, 12'h3F0, 32'h5, 3'd2, data, error);
    ahb_read(12'h124, data);
  endtask

  // SEQUENCE
  initial begin
    bit [31:0] data;

    // Both resets from an all-X start.
    repeat (RESET_EDGES) @(posedge core_clk);
    repeat (RESET_EDGES) @(posedge fab_clk);
    checking = 1'b1;
    check_start = $realtime;
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_core_ready();
    $display("xcheck: core ready at %0.3f ns", $realtime);

    fork
      traffic(3, 12);
      register_traffic();
    join

    // Core reset alone, in mid-traffic.
    fork
      traffic(70, 12);
      begin
        repeat (40) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        send_queue.delete();
        ack_queue.delete();
      end
    join
    wait_core_ready();
    $display("xcheck: core ready again at %0.3f ns", $realtime);

    // Fabric reset alone, during a core-domain read.
    fork
      traffic(140, 8);
      ahb_read(12'h100, data);
      begin
        repeat (3) @(posedge fab_clk);
        #0.4;
        fab_rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge fab_clk);
        fab_rst_n <= 1'b1;
      end
    join
    register_traffic();
    repeat (200) @(posedge core_clk);

    finish(1'b1);
  end

  // The traffic waits on the ports, so an unknown handshake can stall the
  // sequence. The time limit then ends the run with the same summary.
  initial begin
    #50us;
    finish(1'b0);
  end

  task automatic finish(bit completed);
    int failed = 0;
    if (!completed) begin
      $display("FAIL xcheck: the sequence did not end within 50 us");
      failed++;
    end
    $display("xcheck: %0d send records and %0d ACKs taken, %0d retransmit and %0d completion records, %0d AHB transfers (%0d ERROR)",
             sends_taken, acks_taken, rtx_taken, cpl_taken, ahb_transfers, ahb_errors);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("FAIL xcheck: %s unknown in %0d of %0d samples, first at %0.3f ns",
                 control_names[i], unknown[i], samples, first_unknown[i]);
        failed++;
      end
    end
    if (failed != 0) $error("xcheck: %0d failures", failed);
    else $display("PASS xcheck: %0d control outputs known in %0d samples from %0.3f to %0.3f ns",
                  CONTROLS, samples, check_start, $realtime);
    $finish;
  endtask

endmodule
