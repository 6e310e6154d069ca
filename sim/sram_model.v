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
  output wire [WIDTH-1:0] rdata
);

  reg  [WIDTH-1:0] mem [0:DEPTH-1];
  reg  [WIDTH-1:0] word;
  wire [WIDTH-1:0] stuck_mask;
  wire [WIDTH-1:0] stuck_value;

  always @(posedge clk) begin
    if (ce) begin
      if (we)
        mem[addr] <= wdata;
      word <= mem[addr];
    end
  end

  // READ FAULT
  sram_fault #(.WIDTH(WIDTH)) u_fault (.mask(stuck_mask), .value(stuck_value));

  assign rdata = (word & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
