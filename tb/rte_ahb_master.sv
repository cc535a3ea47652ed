`timescale 1ns/1ps
module rte_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int  errors = 0;
  int  transfers = 0;
  int  max_waits = 0;
  bit  busy = 0;
  bit [31:0] next_wdata = '0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  function void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t ahb: %s", $time, text);
  endfunction

  task automatic acquire();
    while (busy) @(posedge fab_clk);
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  // FABRIC RESET
  // The master shares the fabric reset. Its address phase falls to IDLE as
  // fab_rst_n falls and stays there until its next transfer, so a transfer
  // cut short by the reset is dropped and never presented again.
  always @(negedge fab_rst_n) begin
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  end

  // ONE TRANSFER
  // Signals change on the falling edge of fab_clk and responses are sampled
  // a quarter cycle before the rising edge. begin_transfer returns after the
  // rising edge that takes the address phase; finish_transfer returns after
  // the rising edge that ends the data phase. A fabric reset during the data
  // phase abandons the transfer and sets aborted.
  localparam real QUARTER = 0.625;

  task automatic begin_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                input bit [2:0] size, input bit [2:0] burst);
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    hburst = burst;
    next_wdata = write ? wdata : 32'h0;
    @(posedge fab_clk);
  endtask

  task automatic finish_transfer(input bit [11:0] addr, output bit [31:0] rdata, output bit error,
                                 output int waits, output bit aborted);
    bit ready;
    bit resp;
    bit last_resp;
    waits = 0;
    aborted = 0;
    last_resp = 0;
    resp = 0;
    rdata = '0;
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = next_wdata;
    forever begin
      #(QUARTER);
      if (!fab_rst_n) begin
        aborted = 1;
        break;
      end
      ready = hreadyout;
      resp  = hresp;
      rdata = hrdata;
      @(posedge fab_clk);
      if (ready) break;
      if (resp && last_resp) fail($sformatf("ERROR response to 0x%03h held longer than one wait cycle", addr));
      last_resp = resp;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("transfer to 0x%03h never completes", addr));
        aborted = 1;
        break;
      end
      @(negedge fab_clk);
    end
    error = resp;
    if (!aborted) begin
      transfers++;
      if (waits > max_waits) max_waits = waits;
      if (resp && !last_resp) fail($sformatf("ERROR response to 0x%03h is not two cycles", addr));
      if (!resp && last_resp) fail($sformatf("OKAY after an ERROR cycle on 0x%03h", addr));
    end
  endtask

  // Data phase of the transfer that begin_transfer started, held for the
  // given number of rising edges without a finish.
  task automatic data_phase(input int edges);
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = next_wdata;
    repeat (edges) @(posedge fab_clk);
  endtask

  // A transfer presented while the fabric is in reset, as a faulty master
  // would, for one rising edge and then withdrawn.
  task automatic present_in_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    if (fab_rst_n) fail($sformatf("transfer to 0x%03h meant for the fabric reset presented outside it", addr));
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    hburst = 3'd0;
    next_wdata = wdata;
    @(posedge fab_clk);
    #(QUARTER / 4.0);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = next_wdata;
  endtask

  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          input bit [2:0] size, input bit [2:0] burst,
                          output bit [31:0] rdata, output bit error, output int waits,
                          output bit aborted);
    begin_transfer(write, addr, wdata, size, burst);
    finish_transfer(addr, rdata, error, waits, aborted);
  endtask

  // BACK-TO-BACK TRANSFERS
  // Each address phase after the first is driven from the start of the
  // previous data phase and held through its wait states, so the slave takes
  // it on the edge whose HREADY ends that data phase. Word transfers only.
  task automatic present(input bit write, input bit [11:0] addr);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = 3'd2;
    hburst = 3'd0;
  endtask

  task automatic back_to_back(input bit write[], input bit [11:0] addr[], input bit [31:0] wdata[],
                              output bit [31:0] rdata[], output bit error[], output int waits[]);
    int  count = addr.size();
    bit  ready;
    bit  resp;
    rdata = new[count];
    error = new[count];
    waits = new[count];
    acquire();
    @(negedge fab_clk);
    present(write[0], addr[0]);
    @(posedge fab_clk);
    for (int n = 0; n < count; n++) begin
      @(negedge fab_clk);
      hwdata = write[n] ? wdata[n] : 32'h0;
      if (n + 1 < count) begin
        present(write[n + 1], addr[n + 1]);
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      waits[n] = 0;
      forever begin
        #(QUARTER);
        ready = hreadyout;
        resp  = hresp;
        rdata[n] = hrdata;
        @(posedge fab_clk);
        if (ready) break;
        waits[n]++;
        if (waits[n] > 2000) begin
          fail($sformatf("back-to-back transfer %0d to 0x%03h never completes", n, addr[n]));
          break;
        end
        @(negedge fab_clk);
      end
      error[n] = resp;
      transfers++;
      if (waits[n] > max_waits) max_waits = waits[n];
    end
    release_bus();
  endtask

  // REGISTER ACCESS
  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    int waits;
    bit aborted;
    acquire();
    transfer(1'b0, addr, 32'h0, 3'd2, 3'd0, data, error, waits, aborted);
    release_bus();
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, output bit error);
    int waits;
    bit aborted;
    bit [31:0] unused;
    acquire();
    transfer(1'b1, addr, data, 3'd2, 3'd0, unused, error, waits, aborted);
    release_bus();
  endtask

  // Reads that must answer OKAY.
  task automatic read_ok(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    read(addr, data, error);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", addr));
  endtask

  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit error;
    write(addr, data, error);
    if (error) fail($sformatf("write of 0x%03h answered ERROR", addr));
  endtask

  // IDLE OR BUSY TRANSFER
  // Must be answered OKAY with no wait state.
  task automatic idle_transfer(input bit [1:0] trans);
    acquire();
    @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = trans;
    haddr  = 12'h010;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hDEAD_BEEF;
    #(QUARTER);
    if (!hreadyout || hresp) fail($sformatf("htrans %0d was not answered OKAY without wait", trans));
    @(posedge fab_clk);
    release_bus();
  endtask

endmodule
