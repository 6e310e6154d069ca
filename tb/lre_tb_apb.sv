`timescale 1ns/1ps

module lre_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import lre_tb_pkg::*;

  localparam real DRIVE_NS = 3.0;     // after the rising pclk edge
  localparam real SAMPLE_NS = 7.0;
  localparam int TIMEOUT = 400;       // pclk cycles

  bit busy = 1'b0;
  bit started = 1'b0;                 // setup phase is on the bus
  bit entered = 1'b0;                 // access phase is on the bus
  bit reset_drops = 1'b0;             // the manager is reset by presetn, with psel and penable low from its fall

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  always @(negedge presetn)
    if (reset_drops) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

  // One transfer. An APB reset abandons it (aborted set).
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    busy = 1'b1;

    // setup
    @(posedge pclk);
    #(DRIVE_NS);
    if (reset_drops && !presetn)
      aborted = 1'b1;
    else begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      started = 1'b1;

      // access
      @(posedge pclk);
      #(DRIVE_NS);
      if (reset_drops && !presetn)
        aborted = 1'b1;
      else begin
        apb_penable = 1'b1;
        entered = 1'b1;
      end
    end
    waited = 0;
    while (!aborted) begin
      #(SAMPLE_NS - DRIVE_NS);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail("APB", $sformatf("no PREADY after %0d cycles at %03h", TIMEOUT, addr));
        break;
      end
      @(posedge pclk);
      #(DRIVE_NS);
    end

    // A manager reset before the edge that completes the transfer abandons it, though PREADY was already sampled.
    @(posedge pclk);
    if (reset_drops && !presetn)
      aborted = 1'b1;
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    started = 1'b0;
    entered = 1'b0;
    busy = 1'b0;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit aborted;
    access(1'b0, addr, '0, data, error, aborted);
    if (error || aborted)
      fail("APB", $sformatf("read of %03h ended with PSLVERR %0d, abandoned %0d", addr, error, aborted));
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit aborted;
    access(1'b1, addr, data, unused, error, aborted);
    if (error || aborted)
      fail("APB", $sformatf("write of %03h ended with PSLVERR %0d, abandoned %0d", addr, error, aborted));
  endtask

  task automatic expect_value(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] data;
    read(addr, data);
    if (data != expected)
      fail("APB", $sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // An access that must end with PSLVERR.
  task automatic expect_error(input bit write, input bit [11:0] addr, input string why);
    bit [31:0] data;
    bit error;
    bit aborted;
    access(write, addr, 32'h0, data, error, aborted);
    if (!error || aborted)
      fail("APB", $sformatf("%s at %03h: PSLVERR %0d, abandoned %0d, expected PSLVERR", why, addr, error, aborted));
  endtask

endmodule
