// Two-entry skid buffer for ACK records at the west edge.
module rte_ack_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         open,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [127:0] ack_data,
  input  logic [23:0]  time_now,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [23:0]  out_time,
  input  logic         out_take
);

  // CONTROL
  logic head_valid_q;
  logic tail_valid_q;
  logic ready_q;
  logic accept;
  logic take;
  logic head_from_tail;
  logic head_from_port;
  logic tail_from_port;
  logic head_valid_next;
  logic tail_valid_next;

  assign accept = ack_valid & ready_q;
  assign take = out_take & head_valid_q;

  // Entries move up on a take, and an accepted record fills the first free entry after that.
  assign head_from_tail = take & tail_valid_q;
  assign head_from_port = accept & (~head_valid_q | (take & ~tail_valid_q));
  assign tail_from_port = accept & ~head_from_port;
  assign head_valid_next = head_from_port | head_from_tail | (head_valid_q & ~take);
  assign tail_valid_next = tail_from_port | (tail_valid_q & ~take);

  // Ready is registered, so it only ever promises the entry that is still free after this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= open & ~tail_valid_next;
    end
  end

  // STORAGE
  logic         data_clk;
  logic [127:0] head_data_q;
  logic [23:0]  head_time_q;
  logic [127:0] tail_data_q;
  logic [23:0]  tail_time_q;

  rte_clock_gate u_cg (
    .clk    (clk),
    .enable (accept | take),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (head_from_tail) begin
      head_data_q <= tail_data_q;
      head_time_q <= tail_time_q;
    end else if (head_from_port) begin
      head_data_q <= ack_data;
      head_time_q <= time_now;
    end
  end

  always_ff @(posedge data_clk) begin
    if (tail_from_port) begin
      tail_data_q <= ack_data;
      tail_time_q <= time_now;
    end
  end

  assign ack_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;
  assign out_time = head_time_q;

endmodule
