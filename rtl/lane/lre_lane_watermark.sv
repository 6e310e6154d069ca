// Watermark report: LSN of the oldest window entry that is not done.
module lre_lane_watermark
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH,
  localparam int IBITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [IBITS-1:0] head,
  input  logic [DEPTH-1:0] entry_open,
  input  logic [63:0]      entry_lsn [DEPTH],

  output logic             wm_valid,
  output logic [63:0]      wm_lsn
);

  logic [DEPTH-1:0] oldest;
  logic [63:0]      oldest_lsn;
  logic             first_valid;
  logic [63:0]      first_lsn;
  logic             first_clk;
  logic             report_clk;

  // FIND FIRST NOT DONE
  lre_ring_first #(.N(DEPTH)) u_oldest (
    .request (entry_open),
    .head    (head),
    .grant   (oldest)
  );

  always_comb begin
    oldest_lsn = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_lsn = oldest_lsn | (entry_lsn[i] & {64{oldest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= |entry_open;
    end
  end

  lre_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (|entry_open),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_lsn <= oldest_lsn;
  end

  // OUTPUT REGISTER
  // The LSN holds its last value while nothing is in flight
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
