// Two-entry skid buffer for send records at the east edge.
module rte_send_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        open,
  input  logic        send_valid,
  output logic        send_ready,
  input  logic [63:0] send_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_take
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

  assign accept = send_valid & ready_q;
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
  logic        data_clk;
  logic [63:0] head_data_q;
  logic [63:0] tail_data_q;

  rte_clock_gate u_cg (
    .clk    (clk),
    .enable (accept | take),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (head_from_tail) begin
      head_data_q <= tail_data_q;
    end else if (head_from_port) begin
      head_data_q <= send_data;
    end
  end

  always_ff @(posedge data_clk) begin
    if (tail_from_port) begin
      tail_data_q <= send_data;
    end
  end

  assign send_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;

endmodule
