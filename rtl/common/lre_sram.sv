// Single-port SRAM wrapper with its memory-test port; picks the macro by shape.
module lre_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [ABITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [ABITS-1:0] bist_addr,
  input  logic [WIDTH-1:0] bist_wdata
);

  logic             macro_ce;
  logic             macro_we;
  logic [ABITS-1:0] macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  assign macro_ce = bist_en ? bist_ce : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (.clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wdata), .rd_out(rdata));
  end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (.clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wdata), .rd_out(rdata));
  end else begin : g_64x256
    fakeram7_64x256 u_macro (.clk(clk), .ce_in(macro_ce), .we_in(macro_we), .addr_in(macro_addr), .wd_in(macro_wdata), .rd_out(rdata));
  end

endmodule
