// Behavioural model of the fakeram7_256x32 SRAM macro for simulation.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  integer row;

  // ACCESS
  // An unknown enable or address at an edge leaves the whole array unknown, since the real macro gives no guarantee.
  // Read data is only defined after a read access, so a write access leaves it unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= {32{1'bx}};
      end
      rd_out <= {32{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
