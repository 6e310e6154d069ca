// Model of the 64 x 256 SRAM macro.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0] addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  sram_model #(.DEPTH(64), .WIDTH(256), .ABITS(6)) u_array (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .wdata(wd_in), .rdata(rd_out));

endmodule
