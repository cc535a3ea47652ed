// Single-port 256x128 SRAM macro behind its own clock gate.
module rte_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // The macro sees a clock edge only in cycles that access it.
  rte_clock_gate u_cg (
    .clk    (clk),
    .enable (ce),
    .scan_en(scan_en),
    .gclk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
