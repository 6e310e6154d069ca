// Memory-test control in the core clock domain: start request from the TAP, done collection and result register.
module lre_mbist_ctrl (
  input  logic        clk,
  input  logic        por,
  input  logic        tap_request,        // TAP flip-flop, held until acknowledged
  output logic        tap_acknowledge,
  output logic        test_request,       // one-cycle pulse to the reset control
  input  logic        bist_start,         // level from the reset control
  output logic        test_finished,
  input  logic [4:0]  unit_done,          // staging buffer, then lanes 0 to 3
  input  logic [3:0]  staging_fail,
  input  logic [3:0][12:0] lane_fail,
  output logic        result_done,
  output logic        result_fail,
  output logic [55:0] result_macros
);

  logic       request_seen;
  logic       started;
  logic [4:0] armed;                      // done seen low since the start
  logic [4:0] finished;

  // REQUEST HANDSHAKE
  lre_sync u_request_sync (
    .clk  (clk),
    .reset(por),
    .d    (tap_request),
    .q    (request_seen)
  );

  always_ff @(posedge clk) begin
    if (por)
      tap_acknowledge <= 1'b0;
    else
      tap_acknowledge <= request_seen;
  end

  assign test_request = request_seen && !tap_acknowledge;

  // DONE COLLECTION
  // A unit's done counts only after it has been seen low in this test, so that a level left from the last test is not taken.
  always_ff @(posedge clk) begin
    if (por) begin
      started <= 1'b0;
      armed <= '0;
      finished <= '0;
    end else begin
      started <= bist_start;
      if (bist_start && !started) begin
        armed <= '0;
        finished <= '0;
      end else if (bist_start) begin
        for (int u = 0; u < 5; u++) begin
          if (!unit_done[u])
            armed[u] <= 1'b1;
          if (armed[u] && unit_done[u])
            finished[u] <= 1'b1;
        end
      end
    end
  end

  assign test_finished = bist_start && started && (&finished);

  // RESULT
  // DONE and FAIL are cleared when a start is taken, before the drain, so that the TAP never reads the last test's
  // result for this one. A request that comes while bist_start is high is not taken by the reset control and clears
  // nothing. The macro bits are written as each unit ends and the TAP reads them only while DONE is set. The first
  // unit ends hundreds of cycles after DONE falls, long after the TAP's synchronizer has seen it fall, so no bit is
  // sampled changing.
  always_ff @(posedge clk) begin
    if (por) begin
      result_done <= 1'b0;
      result_fail <= 1'b0;
      result_macros <= '0;
    end else begin
      if ((test_request && !bist_start) || (bist_start && !started)) begin
        result_done <= 1'b0;
        result_fail <= 1'b0;
      end else if (test_finished) begin
        result_done <= 1'b1;
        result_fail <= |result_macros;
      end
      if (bist_start && started && armed[0] && unit_done[0] && !finished[0])
        result_macros[3:0] <= staging_fail;
      for (int k = 0; k < 4; k++)
        if (bist_start && started && armed[k + 1] && unit_done[k + 1] && !finished[k + 1])
          result_macros[4 + 13 * k +: 13] <= lane_fail[k];
    end
  end

endmodule
