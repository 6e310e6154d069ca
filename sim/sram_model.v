// Single-port SRAM behaviour: synchronous read of the old word, output held while idle.
module sram_model #(
  parameter DEPTH = 256,
  parameter WIDTH = 64,
  parameter ABITS = 8
) (
  input  wire             clk,
  input  wire             ce,
  input  wire             we,
  input  wire [ABITS-1:0] addr,
  input  wire [WIDTH-1:0] wdata,
  output reg  [WIDTH-1:0] rdata
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce) begin
      if (we)
        mem[addr] <= wdata;
      rdata <= mem[addr];
    end
  end

endmodule
