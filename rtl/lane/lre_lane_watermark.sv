// Watermark report: LSN of the oldest window entry that is not done.
module lre_lane_watermark
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [DEPTH-1:0] head_mask,
  input  logic [DEPTH-1:0] entry_open,
  input  logic [63:0]      entry_lsn [DEPTH],

  output logic             wm_valid,
  output logic [63:0]      wm_lsn
);

  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] first;
  logic             first_valid;
  logic [63:0]      first_lsn;
  logic             report_clk;

  // FIND FIRST NOT DONE
  lre_ring_first #(.N(DEPTH)) u_oldest (
    .request   (entry_open),
    .head_mask (head_mask),
    .grant     (oldest)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
      first_valid <= 1'b0;
    end else begin
      first <= oldest;
      first_valid <= |entry_open;
    end
  end

  // OUTPUT REGISTER
  // The entry found in the previous cycle cannot have been freed and taken again since, so its LSN
  // is still in place. The LSN holds its last value while nothing is in flight.
  always_comb begin
    first_lsn = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_lsn = first_lsn | (entry_lsn[i] & {64{first[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wm_valid <= 1'b0;
    end else begin
      wm_valid <= first_valid;
    end
  end

  lre_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (first_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (reset) begin
      wm_lsn <= '0;
    end else begin
      wm_lsn <= first_lsn;
    end
  end

  // ASSERTIONS
  // An entry that closes is out of the report two cycles after its state shows done.
  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    assert property (@(posedge clk) disable iff (reset)
      !($past(entry_open[i], 3) && !$past(entry_open[i], 2)) || !wm_valid || wm_lsn != $past(entry_lsn[i], 2));
  end

endmodule
