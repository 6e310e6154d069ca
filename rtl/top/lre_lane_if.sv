// Spine receive registers for the outputs of one replay lane, write beats aside.
module lre_lane_if (
  input  logic         clk,
  input  logic         reset,          // core reset
  input  logic         por,            // power-on reset; the memory test runs under core reset
  input  logic         scan_en,

  input  logic         disp_wcredit,
  input  logic         disp_qcredit,
  input  logic         pp_req_valid,
  input  logic         pp_req_write,
  input  logic [31:0]  pp_req_page,
  input  logic [63:0]  pp_req_lsn,
  input  logic         wm_valid,
  input  logic [63:0]  wm_lsn,
  input  logic         bist_done,
  input  logic [12:0]  bist_fail,
  input  logic         sts_idle,
  input  logic         sts_clean,
  input  logic         sts_applied,
  input  logic         sts_skipped,
  input  logic         sts_swapin,

  output logic         wcredit_q,
  output logic         qcredit_q,
  output logic         req_valid_q,
  output logic         req_write_q,
  output logic [31:0]  req_page_q,
  output logic [63:0]  req_lsn_q,
  output logic         wm_valid_q,
  output logic [63:0]  wm_lsn_q,
  output logic         bist_done_q,
  output logic [12:0]  bist_fail_q,
  output logic         idle_q,
  output logic         clean_q,
  output logic         applied_q,
  output logic         skipped_q,
  output logic         swapin_q
);

  logic request_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      wcredit_q <= 1'b0;
      qcredit_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      wm_valid_q <= 1'b0;
      idle_q <= 1'b0;
      clean_q <= 1'b0;
      applied_q <= 1'b0;
      skipped_q <= 1'b0;
      swapin_q <= 1'b0;
    end else begin
      wcredit_q <= disp_wcredit;
      qcredit_q <= disp_qcredit;
      req_valid_q <= pp_req_valid;
      req_write_q <= pp_req_write;
      wm_valid_q <= wm_valid;
      idle_q <= sts_idle;
      clean_q <= sts_clean;
      applied_q <= sts_applied;
      skipped_q <= sts_skipped;
      swapin_q <= sts_swapin;
    end
  end

  always_ff @(posedge clk) begin
    wm_lsn_q <= wm_lsn;
  end

  // MEMORY TEST
  always_ff @(posedge clk) begin
    if (por) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // PAGE REQUEST
  lre_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (pp_req_valid),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_page_q <= pp_req_page;
    req_lsn_q <= pp_req_lsn;
  end

endmodule
