// Behavioural model of the 128 x 64 register file: bit-masked write, synchronous read of the old word.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  reg  [63:0] mem [0:127];
  reg  [63:0] word;
  wire [63:0] stuck_mask;
  wire [63:0] stuck_value;

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

  always @(posedge rclk)
    if (ren_in)
      word <= mem[raddr_in];

  // READ FAULT
  sram_fault #(.WIDTH(64)) u_fault (.mask(stuck_mask), .value(stuck_value));

  assign rdata_out = (word & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
