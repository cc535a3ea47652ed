// Start queue of connections whose timer waits to be filed.
module rte_start_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [10:0] push_conn,
  input  logic        pop,
  output logic [4:0]  count,
  output logic [10:0] head
);

  logic [10:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_conn;
    end
  end

endmodule
