// APB3 master for the testbench
`timescale 1ns/1ps
/* verilator lint_off INITIALDLY */
module d2d_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [13:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int     timeout_cycles;
  int     hangs;
  bit     busy;
  int     last_cycles;
  longint cycle;
  realtime last_end;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    timeout_cycles = 400;
    busy = 1'b0;
    hangs = 0;
    last_cycles = 0;
    cycle = 0;
    last_end = -1.0;
  end

  always @(posedge pclk) cycle++;

  // One transfer, started on the next pclk edge; cycles counts the access phase
  task automatic transfer(input bit write, input int address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waited;
    // Callers in parallel take turns
    while (busy) @(posedge pclk);
    busy = 1'b1;
    // A transfer asked for on the edge that ended the last one follows it back to back
    if ($realtime != last_end) @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= 14'(address);
    pwdata <= write ? wdata : 32'h0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < timeout_cycles);
    rdata = prdata;
    error = (pslverr === 1'b1);
    last_cycles = waited;
    last_end = $realtime;
    if (pready !== 1'b1) begin
      hangs++;
      error = 1'b1;
      $display("APB transfer to %h hung for %0d cycles", address, waited);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    busy = 1'b0;
  endtask

endmodule
