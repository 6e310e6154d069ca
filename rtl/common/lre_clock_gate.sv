// Clock gate wrapper; the synchronous reset opens the gate so that gated registers see it.
module lre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
