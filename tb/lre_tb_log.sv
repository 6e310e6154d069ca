`timescale 1ns/1ps

module lre_tb_log (
  input  logic         clk,
  input  logic         log_tready,
  output logic         log_tvalid,
  output logic [511:0] log_tdata
);

  import lre_model_pkg::*;
  import lre_tb_pkg::*;

  logic [511:0] queue [$];
  bit running = 1'b0;
  bit pausing = 1'b0;
  int unsigned idle_percent = 0;     // chance of an idle cycle before a beat
  int unsigned idle_max = 0;         // longest idle stretch
  int unsigned idle_left = 0;
  bit gap_drawn = 1'b0;
  longint unsigned beats_taken = 0;
  longint unsigned records_taken = 0;
  bit taken = 1'b0;                  // the beat on offer goes at the coming edge
  int unsigned hold_before [longint unsigned];   // idle cycles ahead of beat n after the start, n > 0
  longint unsigned start_beat = 0;

  initial begin
    log_tvalid = 1'b0;
    log_tdata = '0;
  end

  // CONTROL
  // Requests take effect at the next drive point, so the bench and the DUT always agree on which beats were taken.
  bit start_request = 1'b0;
  bit stop_request = 1'b0;
  int unsigned start_item = 0;

  // Start the log at item first, with no idle cycles before its first beat.
  function automatic void start(int unsigned first);
    start_request = 1'b1;
    start_item = first;
  endfunction

  // Withdraw the stream, as the host does when it resets the engine.
  function automatic void stop();
    stop_request = 1'b1;
    start_request = 1'b0;
  endfunction

  // Hold at the next beat edge that no record straddles.
  function automatic void pause();
    pausing = 1'b1;
  endfunction

  function automatic void resume();
    pausing = 1'b0;
  endfunction

  function automatic bit held();
    return pausing && !log_tvalid && !taken && model.stream.size() == 0;
  endfunction

  function automatic bit drained();
    return queue.size() == 0 && !log_tvalid && !start_request;
  endfunction

  // DRIVE AND SAMPLE
  always @(posedge clk) begin
    #(period_ns * 0.25);
    if (taken) begin
      void'(queue.pop_front());
      log_tvalid = 1'b0;
      taken = 1'b0;
    end
    if (stop_request) begin
      running = 1'b0;
      pausing = 1'b0;
      queue.delete();
      log_tvalid = 1'b0;
      stop_request = 1'b0;
    end
    if (start_request) begin
      queue.delete();
      log.beats(start_item, queue);
      running = 1'b1;
      pausing = 1'b0;
      idle_left = 0;
      gap_drawn = 1'b1;
      start_beat = beats_taken;
      start_request = 1'b0;
    end
    if (!log_tvalid && running && !(pausing && model.stream.size() == 0) && queue.size() > 0) begin
      if (!gap_drawn) begin
        idle_left = (idle_percent > 0 && rng.chance(idle_percent)) ? rng.range(1, idle_max) : 0;
        if (hold_before.exists(beats_taken - start_beat))
          idle_left = hold_before[beats_taken - start_beat];
        gap_drawn = 1'b1;
      end
      if (idle_left > 0)
        idle_left--;
      else begin
        log_tvalid = 1'b1;
        log_tdata = queue[0];
        gap_drawn = 1'b0;
      end
    end

    #(period_ns * 0.5);
    if (log_tvalid && log_tready) begin
      model.push_beat(log_tdata);
      beats_taken++;
      records_taken += model.parsed.size();
      taken = 1'b1;
    end
  end

endmodule
