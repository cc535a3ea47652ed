// Shifts a random pattern through every scan chain of the netlist.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;  // 100 MHz tester clock

  logic          core_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic          scan_mode = 1'b1;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  wire           ack_ready;
  wire           send_ready;
  wire  [23:0]   send_time;
  wire           rtx_valid;
  wire  [63:0]   rtx_data;
  wire           cpl_valid;
  wire  [63:0]   cpl_data;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;

  // Functional inputs rest and both resets stay released, because in scan
  // mode the reset pins reach the registers directly.
  kinghorn_rte dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .ack_valid    (1'b0),
    .ack_ready    (ack_ready),
    .ack_data     (128'd0),
    .send_valid   (1'b0),
    .send_ready   (send_ready),
    .send_data    (64'd0),
    .send_time    (send_time),
    .rtx_valid    (rtx_valid),
    .rtx_ready    (1'b0),
    .rtx_data     (rtx_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (1'b0),
    .cpl_data     (cpl_data),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2) fab_clk = ~fab_clk;

  // CHAIN DESCRIPTION
  int    length [CHAINS];
  bit    invert [CHAINS];
  string clock_name [CHAINS];

  function automatic void read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value))
        $fatal(1, "scan shift: no inversion for chain %0d", chain);
      invert[chain] = value[0];
      if (!$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name[chain]))
        clock_name[chain] = "";
    end
  endfunction

  // SHIFT
  // The pattern enters on the falling edge. Bit k reaches scan_out after the
  // chain's length of rising edges, so it is read just before the rising
  // edge numbered k + length.
  int extra_shifts = 256;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    automatic int longest = 0;
    automatic int shifts;
    automatic int seed = 1;
    automatic int failed = 0;

    read_chains();
    void'($value$plusargs("extra_shifts=%d", extra_shifts));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
      first_mismatch[chain] = -1;
    end
    shifts = longest + extra_shifts;

    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = shift - length[chain];
        if (position >= 0) begin
          automatic logic expected = pattern[chain][position] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknown[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = shift;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %s, length %0d, %s, %0d bits compared, %0d mismatches (%0d unknown)%s",
               chain, clock_name[chain], length[chain], invert[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain], unknown[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_mismatch[chain]));
      if (mismatches[chain] != 0 || compared[chain] < extra_shifts) begin
        $display("FAIL scan shift: chain %0d", chain);
        failed++;
      end
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("PASS scan shift: %0d chains, %0d shifts at %0.1f ns", CHAINS, shifts, SHIFT_PERIOD_NS);
    $finish;
  end

endmodule
