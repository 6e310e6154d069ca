// Log stream slave with the beat and skid registers at the south edge.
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
  input  logic         beat_read,      // a beat left staging this cycle
  input  logic         beat_written,   // the beat register went into staging this cycle
  output logic         beat_taken,     // handshake this cycle
  output logic         beat_valid,
  output logic [511:0] beat_data
);

  logic         ready_q;
  logic [7:0]   held;            // beats in the two registers and in staging
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         beat_load;
  logic         skid_load;
  logic         beat_valid_next;
  logic         skid_valid_next;
  logic         beat_clk;
  logic         skid_clk;

  // A staging read goes ahead of the write to the same pair. The beat register then keeps its
  // beat for a cycle and a beat taken meanwhile waits in the skid register.
  assign log_tready = ready_q & ~reset;
  assign beat_taken = log_tvalid & log_tready;

  always_comb begin
    beat_load = 1'b0;
    skid_load = 1'b0;
    beat_valid_next = beat_valid;
    skid_valid_next = skid_valid;
    if (!beat_valid || beat_written) begin
      beat_load = skid_valid | beat_taken;
      beat_valid_next = skid_valid | beat_taken;
      skid_load = skid_valid & beat_taken;
      skid_valid_next = skid_valid & beat_taken;
    end else if (beat_taken) begin
      skid_load = 1'b1;
      skid_valid_next = 1'b1;
    end
  end

  // Ready is held low while the skid register is in use, so a stalled write never loses a beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      held <= '0;
    end else begin
      ready_q <= ~ingest_stop & ~skid_valid_next & (held < 8'(BEATS - 1));
      beat_valid <= beat_valid_next;
      skid_valid <= skid_valid_next;
      held <= held + {7'd0, beat_taken} - {7'd0, beat_read};
    end
  end

  // BEAT AND SKID REGISTERS
  lre_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  lre_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= skid_valid ? skid_data : log_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= log_tdata;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (held <= 8'(BEATS))
        else $error("staging overfilled");
      assert (!(skid_valid && beat_taken))
        else $error("beat taken with the skid register full");
    end
  end

endmodule
