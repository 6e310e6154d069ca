// Model of the 256 x 128 SRAM macro.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  sram_model #(.DEPTH(256), .WIDTH(128), .ABITS(8)) u_array (.clk(clk), .ce(ce_in), .we(we_in), .addr(addr_in), .wdata(wd_in), .rdata(rd_out));

endmodule
