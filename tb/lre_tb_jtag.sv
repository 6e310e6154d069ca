`timescale 1ns/1ps

module lre_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import lre_tb_pkg::*;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is taken just before the rising one.
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    #2;
    tms = mode;
    tdi = data;
    #6;
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset through TMS, then Run-Test/Idle
  task automatic reset_tap();
    bit unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  longint unsigned capture_cycle = 0;   // clk cycle of the last Capture-DR edge

  // Shift length bits, LSB first, and update; from Run-Test/Idle back to it.
  task automatic shift_dr(input bit [63:0] data, input int length, output bit [63:0] captured);
    bit unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    @(posedge tck);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++)
      step(i == length - 1, data[i], captured[i]);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Exit1 through Pause, held for the given cycles, to Exit2, in either column
  task automatic pause(input int cycles);
    bit unused;
    step(1'b0, 1'b0, unused);
    repeat (cycles) step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
  endtask

  // As shift_ir, but from Capture-IR straight to Exit1-IR and a pause before the shift and after it.
  task automatic shift_ir_paused(input bit [3:0] code, output bit [3:0] captured);
    bit unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    pause(2);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], captured[i]);
    pause(1);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // As shift_dr, with a pause before the first bit, another after bit split - 1, and one before Update-DR.
  task automatic shift_dr_paused(input bit [63:0] data, input int length, input int split,
                                 output bit [63:0] captured);
    bit unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    pause(3);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < split; i++)
      step(i == split - 1, data[i], captured[i]);
    pause(2);
    step(1'b0, 1'b0, unused);
    for (int i = split; i < length; i++)
      step(i == length - 1, data[i], captured[i]);
    pause(1);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

endmodule
