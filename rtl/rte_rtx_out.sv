// Sixteen-entry queue of retransmit records, with the head in flops at the east edge.
module rte_rtx_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [4:0]  room,
  output logic        rtx_valid,
  input  logic        rtx_ready,
  output logic [63:0] rtx_data,
  output logic        busy
);

  // The head register is one of the sixteen entries.
  localparam int ARRAY_DEPTH = 15;
  localparam logic [3:0] LAST_INDEX = 4'(ARRAY_DEPTH - 1);

  // CONTROL
  logic        control_clk;
  logic        head_valid_q;
  logic [63:0] head_data_q;
  logic [3:0]  read_index_q;
  logic [3:0]  write_index_q;
  logic [3:0]  fill_q;                // entries behind the head
  logic [4:0]  room_q;
  logic        pop;
  logic        head_free;
  logic        array_empty;
  logic        head_from_array;
  logic        head_from_push;
  logic        array_write;
  logic [63:0] array_q [ARRAY_DEPTH];
  logic [63:0] array_head;

  assign pop = head_valid_q & rtx_ready;
  assign head_free = ~head_valid_q | pop;
  assign array_empty = fill_q == 4'd0;
  assign head_from_array = head_free & ~array_empty;
  assign head_from_push = head_free & array_empty & push;
  assign array_write = push & ~head_from_push;

  // The read is spelled out as a select over the fifteen words, so that no index reads past the array.
  always_comb begin
    array_head = '0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      if (read_index_q == 4'(i)) begin
        array_head = array_q[i];
      end
    end
  end

  // An empty queue with nothing arriving has nothing to update.
  rte_clock_gate u_control_cg (
    .clk    (clk),
    .enable (rst | push | head_valid_q),
    .scan_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      read_index_q <= '0;
      write_index_q <= '0;
      fill_q <= '0;
      room_q <= 5'd16;
    end else begin
      head_valid_q <= head_from_array | head_from_push | (head_valid_q & ~pop);
      if (head_from_array) begin
        head_data_q <= array_head;
        read_index_q <= (read_index_q == LAST_INDEX) ? 4'd0 : read_index_q + 4'd1;
      end else if (head_from_push) begin
        head_data_q <= push_data;
      end
      if (array_write) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? 4'd0 : write_index_q + 4'd1;
      end
      fill_q <= fill_q + 4'(array_write) - 4'(head_from_array);
      room_q <= room_q - 5'(push) + 5'(pop);
    end
  end

  // STORAGE
  logic array_clk;

  rte_clock_gate u_array_cg (
    .clk    (clk),
    .enable (push),
    .scan_en(scan_en),
    .gclk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    if (array_write) begin
      array_q[write_index_q] <= push_data;
    end
  end

  assign room = room_q;
  assign rtx_valid = head_valid_q;
  assign rtx_data = head_data_q;
  assign busy = head_valid_q;

endmodule
