// Watermark: the smallest LSN among the lane reports and the oldest record in transit.
module lre_watermark (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      lane_valid,       // from the spine receive registers
  input  logic [3:0][63:0] lane_lsn,
  input  logic            transit_valid,
  input  logic [63:0]     transit_lsn,
  output logic            wmark_valid,
  output logic [63:0]     wmark_lsn
);

  localparam int N = 5;

  logic [N-1:0]       in_valid;
  logic [N-1:0][63:0] in_lsn;

  assign in_valid = {transit_valid, lane_valid};
  assign in_lsn = {transit_lsn, lane_lsn};

  // COMPARE STAGE
  // not_after[i][j] for i < j: value i is smaller than or equal to value j, so i wins a tie.
  logic [N-1:0] compare_valid;
  logic [63:0]  compare_lsn [N];
  logic         not_after [N][N];

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= '0;
    else
      compare_valid <= in_valid;
  end

  for (genvar i = 0; i < N; i++) begin : g_compare
    always_ff @(posedge clk) begin
      compare_lsn[i] <= in_lsn[i];
    end

    for (genvar j = i + 1; j < N; j++) begin : g_pair
      always_ff @(posedge clk) begin
        not_after[i][j] <= (in_lsn[i] <= in_lsn[j]);
      end
    end
  end

  // SELECT STAGE
  logic [N-1:0] winner;
  logic [63:0]  smallest;
  logic         select_valid;
  logic [63:0]  select_lsn;

  for (genvar i = 0; i < N; i++) begin : g_winner
    logic [N-1:0] beaten;

    for (genvar j = 0; j < N; j++) begin : g_rival
      if (j < i) begin : g_earlier
        assign beaten[j] = compare_valid[j] && not_after[j][i];
      end else if (j > i) begin : g_later
        assign beaten[j] = compare_valid[j] && !not_after[i][j];
      end else begin : g_self
        assign beaten[j] = 1'b0;
      end
    end

    assign winner[i] = compare_valid[i] && !(|beaten);
  end

  always_comb begin
    smallest = '0;
    for (int i = 0; i < N; i++)
      smallest = smallest | (winner[i] ? compare_lsn[i] : 64'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_lsn <= '0;
    end else begin
      select_valid <= |compare_valid;
      if (|compare_valid)
        select_lsn <= smallest;
    end
  end

  // OUTPUT REGISTER AT THE WEST EDGE
  always_ff @(posedge clk) begin
    if (reset) begin
      wmark_valid <= 1'b0;
      wmark_lsn <= '0;
    end else begin
      wmark_valid <= select_valid;
      wmark_lsn <= select_lsn;
    end
  end

  // ASSERTIONS
  function automatic logic [64:0] reference_minimum(input logic [N-1:0] valid, input logic [N-1:0][63:0] lsn);
    logic [64:0] result;
    result = '0;
    for (int i = 0; i < N; i++)
      if (valid[i] && (!result[64] || lsn[i] < result[63:0]))
        result = {1'b1, lsn[i]};
    return result;
  endfunction

  logic [64:0] reference;

  assign reference = reference_minimum(in_valid, in_lsn);

  // Three cycles here and one in the receive register: four of the six that the spine may take.
  a_latency_valid: assert property (@(posedge clk) disable iff (reset || $past(reset, 3))
      wmark_valid == $past(reference[64], 3))
    else $error("wmark_valid does not follow the reports three cycles later");
  a_latency_lsn: assert property (@(posedge clk) disable iff (reset || $past(reset, 3))
      !wmark_valid || wmark_lsn == $past(reference[63:0], 3))
    else $error("wmark_lsn does not follow the reports three cycles later");
  a_hold: assert property (@(posedge clk) disable iff (reset || $past(reset))
      wmark_valid || wmark_lsn == $past(wmark_lsn))
    else $error("wmark_lsn moved while not valid");
  a_monotonic: assert property (@(posedge clk) disable iff (reset || $past(reset))
      !wmark_valid || wmark_lsn >= $past(wmark_lsn))
    else $error("watermark moved backwards");

endmodule
