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
  longint unsigned beats_taken = 0;
  longint unsigned records_taken = 0;
  longint unsigned last_take_cycle = 0;
  bit taken = 1'b0;                  // the beat on offer goes at the coming edge

  initial begin
    log_tvalid = 1'b0;
    log_tdata = '0;
  end

  // CONTROL
  // Start the log at item first, driving the first beat at once.
  function automatic void start(int unsigned first);
    queue.delete();
    log.beats(first, queue);
    taken = 1'b0;
    running = 1'b1;
    pausing = 1'b0;
    idle_left = 0;
    if (queue.size() > 0) begin
      log_tvalid = 1'b1;
      log_tdata = queue[0];
    end
  endfunction

  // Withdraw the stream at once, as the host does when it resets the engine.
  function automatic void stop();
    running = 1'b0;
    pausing = 1'b0;
    queue.delete();
    taken = 1'b0;
    log_tvalid = 1'b0;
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
    return queue.size() == 0 && !log_tvalid;
  endfunction

  // DRIVE AND SAMPLE
  always @(posedge clk) begin
    #(period_ns * 0.25);
    if (taken) begin
      void'(queue.pop_front());
      log_tvalid = 1'b0;
      taken = 1'b0;
    end
    if (!log_tvalid && running && !(pausing && model.stream.size() == 0) && queue.size() > 0) begin
      if (idle_left > 0)
        idle_left--;
      else if (idle_percent > 0 && rng.chance(idle_percent))
        idle_left = rng.range(0, idle_max);
      else begin
        log_tvalid = 1'b1;
        log_tdata = queue[0];
      end
    end

    #(period_ns * 0.5);
    if (log_tvalid && log_tready) begin
      model.push_beat(log_tdata);
      beats_taken++;
      records_taken += model.parsed.size();
      last_take_cycle = cycle;
      taken = 1'b1;
    end
  end

endmodule
