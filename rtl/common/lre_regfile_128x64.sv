// Record-queue register file, 128 words of 64 bits, both ports on one clock.
module lre_regfile_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (bist_en ? bist_wen : wen),
    .waddr_in  (bist_en ? bist_waddr : waddr),
    .wdata_in  (bist_en ? bist_wdata : wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_en ? bist_ren : ren),
    .raddr_in  (bist_en ? bist_raddr : raddr),
    .rdata_out (rdata)
  );

endmodule
