// Slot registers: the residency record of the two page-buffer slots.
module lre_lane_slots (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        control_slot,
  input  logic        control_assign,   // new page, swap starts
  input  logic        control_hold,     // flush write-back starts
  input  logic        control_release,  // flush write-back done, page stays
  input  logic        control_fill_lsn, // first beat of the new page
  input  logic        control_fill_end, // last beat of the new page
  input  logic [31:0] assign_page,
  input  logic [7:0]  assign_index,
  input  logic [63:0] fill_lsn,

  input  logic        apply_update,
  input  logic        apply_slot,
  input  logic [63:0] apply_lsn,

  output logic [1:0]  slot_valid,
  output logic [1:0]  slot_swapping,
  output logic [1:0]  slot_dirty,
  output logic [1:0]  slot_resident,
  output logic [31:0] slot_page [2],
  output logic [7:0]  slot_index [2],
  output logic [63:0] slot_lsn [2]
);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        control_here;
    logic        apply_here;
    logic        page_clk;
    logic        lsn_clk;
    logic [31:0] page;
    logic [7:0]  index;
    logic [63:0] lsn;
    logic        valid;
    logic        swapping;
    logic        dirty;

    assign control_here = control_slot == 1'(s);
    assign apply_here = apply_update && apply_slot == 1'(s);

    // STATE
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
        swapping <= 1'b0;
        dirty <= 1'b0;
      end else begin
        if (control_here && control_assign) begin
          valid <= 1'b1;
          swapping <= 1'b1;
          dirty <= 1'b0;
        end
        if (control_here && control_hold) begin
          swapping <= 1'b1;
        end
        if (control_here && control_release) begin
          swapping <= 1'b0;
          dirty <= 1'b0;
        end
        if (control_here && control_fill_end) begin
          swapping <= 1'b0;
        end
        if (apply_here) begin
          dirty <= 1'b1;
        end
      end
    end

    // PAGE AND LSN
    lre_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (control_here && control_assign),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page <= assign_page;
      index <= assign_index;
    end

    lre_clock_gate u_lsn_gate (
      .clk       (clk),
      .enable    ((control_here && control_fill_lsn) || apply_here),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (lsn_clk)
    );

    always_ff @(posedge lsn_clk) begin
      lsn <= apply_here ? apply_lsn : fill_lsn;
    end

    assign slot_page[s] = page;
    assign slot_index[s] = index;
    assign slot_lsn[s] = lsn;
    assign slot_valid[s] = valid;
    assign slot_swapping[s] = swapping;
    assign slot_dirty[s] = dirty;
    assign slot_resident[s] = valid && !swapping;
  end

endmodule
