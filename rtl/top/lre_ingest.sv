// Log stream slave with the beat register at the south edge.
module lre_ingest
  import lre_frontend_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         log_tvalid,
  output logic         log_tready,
  input  logic [511:0] log_tdata,
  input  logic         ingest_stop,
  input  logic         beat_read,    // a beat left staging this cycle
  output logic         beat_taken,   // handshake this cycle
  output logic         beat_valid,
  output logic [511:0] beat_data
);

  logic       ready_q;
  logic [7:0] held;          // beats in the beat register and in staging
  logic [7:0] held_next;
  logic       beat_clk;

  // Reset gates the registered ready directly, so no beat is taken in the first cycle of a reset.
  assign log_tready = ready_q & ~reset;
  assign beat_taken = log_tvalid & log_tready;
  assign held_next = held + {7'd0, beat_taken} - {7'd0, beat_read};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      held <= '0;
    end else begin
      ready_q <= ~ingest_stop & (held_next < 8'(BEATS));
      beat_valid <= beat_taken;
      held <= held_next;
    end
  end

  // BEAT REGISTER
  lre_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_taken),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= log_tdata;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (held <= 8'(BEATS))
        else $error("staging overfilled");
    end
  end

endmodule
