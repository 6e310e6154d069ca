// Page buffer: two slots of 256 beats by 256 bits, four 256x64 macros each.
module lre_lane_pagebuf (
  input  logic         clk,

  input  logic         apply_ce,
  input  logic         apply_we,
  input  logic         apply_slot,
  input  logic [7:0]   apply_address,
  input  logic [255:0] apply_wdata,

  input  logic         swap_ce,
  input  logic         swap_we,
  input  logic         swap_slot,
  input  logic [7:0]   swap_address,
  input  logic [255:0] swap_wdata,

  output logic [255:0] slot_rdata [2],

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_wdata
);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         use_swap;
    logic         ce;
    logic         we;
    logic [7:0]   address;
    logic [255:0] wdata;

    // The apply unit and the swap engine never share a slot, so the select is by slot alone
    assign use_swap = swap_ce && swap_slot == 1'(s);
    assign ce = use_swap || (apply_ce && apply_slot == 1'(s));
    assign we = use_swap ? swap_we : apply_we;
    assign address = use_swap ? swap_address : apply_address;
    assign wdata = use_swap ? swap_wdata : apply_wdata;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      lre_sram #(.DEPTH(256), .WIDTH(64)) u_sram (
        .clk        (clk),
        .ce         (ce),
        .we         (we),
        .addr       (address),
        .wdata      (wdata[64*m +: 64]),
        .rdata      (slot_rdata[s][64*m +: 64]),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_address),
        .bist_wdata (bist_wdata)
      );
    end
  end

endmodule
