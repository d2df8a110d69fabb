// APB master

`timescale 1ns/1ps

module apb_master_model (
    input  logic        apb_clk,
    input  logic        preset_n,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

  import link_pkg::*;

  int unsigned accesses;
  int unsigned errors_seen;
  int unsigned abandoned;
  bit          busy;
  realtime     started_at;
  int          wait_states;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // One transfer: setup phase, then access until ready
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] data, output bit error);
    int waited;
    while (busy)
      @(posedge apb_clk);
    busy = 1;
    started_at = $realtime;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= value;
    @(posedge apb_clk);
    penable <= 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (pready !== 1'b1 && preset_n !== 1'b0 && waited < 2000);
    // An APB reset abandons the transfer on both sides
    if (preset_n === 1'b0) begin
      abandoned++;
      data = 0;
      error = 1;
      psel <= 0;
      penable <= 0;
      busy = 0;
      return;
    end
    if (pready !== 1'b1)
      fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
    wait_states = waited - 1;
    data = prdata;
    error = pslverr === 1'b1;
    psel <= 0;
    penable <= 0;
    accesses++;
    if (error)
      errors_seen++;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    transfer(1, address, value, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(0, address, 32'd0, data, error);
  endtask

  // Accesses that must succeed
  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    bit error;
    write(address, value, error);
    check(!error, $sformatf("APB write of %08h to %03h failed", value, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    check(!error, $sformatf("APB read of %03h failed", address));
  endtask

endmodule
