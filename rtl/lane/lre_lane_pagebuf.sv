// Page buffer: two slots of 256 beats by 256 bits, four 256x64 macros each.
module lre_lane_pagebuf (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         apply_ce,
  input  logic         apply_we,
  input  logic         apply_slot,
  input  logic [7:0]   apply_address,
  input  logic         merge_valid,
  input  logic         merge_slot,
  input  logic [255:0] merge_data,

  input  logic [1:0]   swap_owner,
  input  logic         swap_ce,
  input  logic         swap_we,
  input  logic [7:0]   swap_address,
  input  logic [255:0] fill_data,

  output logic [255:0] slot_rdata [2],
  output logic [255:0] slot_wdata [2],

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
    logic         capture;
    logic         wdata_clk;
    logic [255:0] wdata;

    // WRITE DATA
    // Each slot has its own write register, loaded from the read port while the swap engine owns
    // the slot and from the merge stage otherwise. The macro data pins then see a register only.
    assign capture = swap_owner[s] || (merge_valid && merge_slot == 1'(s));

    lre_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (capture),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= swap_owner[s] ? fill_data : merge_data;
    end

    assign slot_wdata[s] = wdata;

    // CONTROL
    // The swap engine owns a slot for a whole transfer, and the apply unit never touches that slot.
    assign use_swap = swap_owner[s];
    assign ce = use_swap ? swap_ce : (apply_ce && apply_slot == 1'(s));
    assign we = use_swap ? swap_we : apply_we;
    assign address = use_swap ? swap_address : apply_address;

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
