// One state bank: the connection state macro and the outstanding-packet bitmap macro.
module rte_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic [7:0]   read_row,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [191:0] write_word,
  input  logic         sweep,
  input  logic [7:0]   sweep_row,
  output logic [191:0] read_word
);

  // PORT SELECT
  // Intake keeps the reads and writes of one bank in different cycles.
  logic       ce;
  logic       we;
  logic [7:0] addr;

  assign we = write || sweep;
  assign ce = we || read;
  assign addr = sweep ? sweep_row : write ? write_row : read_row;

  rte_sram_256x128 u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (write_word[127:0]),
    .rdata   (read_word[127:0])
  );

  rte_sram_256x64 u_bitmap (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (write_word[191:128]),
    .rdata   (read_word[191:128])
  );

endmodule
