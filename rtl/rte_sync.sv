// Two-flop synchroniser for levels from another clock domain.
module rte_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // The first stage has no reset so that it takes the foreign level alone.
  always_ff @(posedge clk) begin
    meta_q <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_q <= '0;
    end else begin
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
