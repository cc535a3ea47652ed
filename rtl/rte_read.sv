// Read stage: bank mux and forwarding of the results of the two events ahead.
module rte_read #(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // RA STAGE REGISTER
  input  logic                     ra_valid,
  input  logic [2:0]               ra_kind,
  input  logic [10:0]              ra_conn,
  input  logic [NUM_BANKS-1:0]     ra_bank,
  input  logic [7:0]               ra_row,
  input  logic                     ra_read,
  input  logic                     ra_skip,
  input  logic                     ra_same1,
  input  logic                     ra_same2,
  input  logic [1:0]               ra_type,
  input  logic [23:0]              ra_psn,
  input  logic [62:0]              ra_sack,
  input  logic [15:0]              ra_sample,

  // READ DATA AND FORWARDING SOURCES
  input  logic [NUM_BANKS*192-1:0] bank_rdata,
  input  logic [191:0]             rc_word,
  input  logic [146:0]             wb_early,

  // RD STAGE REGISTER
  output logic                     rd_valid,
  output logic [2:0]               rd_kind,
  output logic [10:0]              rd_conn,

  // EX STAGE REGISTER
  output logic                     ex_valid,
  output logic [2:0]               ex_kind,
  output logic [10:0]              ex_conn,
  output logic [NUM_BANKS-1:0]     ex_bank,
  output logic [7:0]               ex_row,
  output logic                     ex_same1,
  output logic                     ex_same2,
  output logic [1:0]               ex_type,
  output logic [23:0]              ex_psn,
  output logic [62:0]              ex_sack,
  output logic [15:0]              ex_sample,
  output logic [186:0]             ex_word
);

  logic [NUM_BANKS-1:0] rd_bank;
  logic [7:0]           rd_row;
  logic                 rd_read;
  logic                 rd_skip;
  logic                 rd_same1;
  logic                 rd_same2;
  logic [1:0]           rd_type;
  logic [23:0]          rd_psn;
  logic [62:0]          rd_sack;
  logic [15:0]          rd_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ra_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_kind <= ra_kind;
    rd_conn <= ra_conn;
    rd_bank <= ra_bank;
    rd_row <= ra_row;
    rd_read <= ra_read;
    rd_skip <= ra_skip;
    rd_same1 <= ra_same1;
    rd_same2 <= ra_same2;
    rd_type <= ra_type;
    rd_psn <= ra_psn;
    rd_sack <= ra_sack;
    rd_sample <= ra_sample;
  end

  // BANK MUX
  // A skipped read takes the write word of the event three ahead instead.
  logic [191:0] base_word;

  always_comb begin
    base_word = rd_skip ? rc_word : '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (rd_read && rd_bank[bank]) begin
        base_word = base_word | bank_rdata[bank*192 +: 192];
      end
    end
  end

  // FORWARDING OF THE EVENT TWO AHEAD
  // The reserved state bits are always zero and are not carried further.
  logic [186:0] merged_word;

  assign merged_word[82:0] = rd_same2 ? wb_early[82:0] : base_word[82:0];
  assign merged_word[122:83] = base_word[122:83];
  assign merged_word[186:123] = rd_same2 ? wb_early[146:83] : base_word[191:128];

  always_ff @(posedge clk) begin
    if (rst) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ex_kind <= rd_kind;
    ex_conn <= rd_conn;
    ex_bank <= rd_bank;
    ex_row <= rd_row;
    ex_same1 <= rd_same1;
    ex_same2 <= rd_same2;
    ex_type <= rd_type;
    ex_psn <= rd_psn;
    ex_sack <= rd_sack;
    ex_sample <= rd_sample;
    ex_word <= merged_word;
  end

endmodule
