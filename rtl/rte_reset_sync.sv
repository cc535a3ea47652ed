// Reset synchroniser with asynchronous assertion and a two-flop release.
module rte_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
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

  // Scan mode gives the tester direct control of the domain reset.
  assign rst_n = scan_mode ? rst_pin_n : sync_q;

endmodule
