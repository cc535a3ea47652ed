// Reset synchroniser with asynchronous assertion, a two-flop release and a synchronous output.
module rte_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic held_n     // synchronised level without the scan bypass
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign held_n = sync_q;

  // The domain's registers reset synchronously, so the assertion, which reaches sync_q at
  // any point of the cycle, passes two plain flops before it is distributed. The first of
  // them may go metastable on an assertion and the second resolves it.
  logic assert_meta_q;
  logic assert_sync_q;

  always_ff @(posedge clk) begin
    assert_meta_q <= sync_q;
    assert_sync_q <= assert_meta_q;
  end

  // Scan mode gives the tester direct control of the domain reset. The bypass is
  // built from kit cells, because synthesis writes a plain mux with a consensus
  // term that keeps a path from the raw reset pin even while scan_mode is 0.
  logic functional;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_pin_n),
    .B1 (functional),
    .B2 (assert_sync_q),
    .Y  (rst_n)
  );

endmodule
