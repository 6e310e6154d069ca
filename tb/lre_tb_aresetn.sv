`timescale 1ns/1ps

module lre_tb_aresetn (
  input logic pclk,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready
);

  import lre_tb_pkg::*;

  localparam bit [11:0] PAGE_BASE_LO = 12'h00C;
  localparam real FALL_NS = 0.6;        // after a pclk edge, and 0.47 ns after a clk edge
  localparam real LOW_NS = 40.0;        // longest pulse at phase 0
  localparam int FIRST_CYCLE = -3;      // setup phase against the release, in pclk cycles
  localparam int LAST_CYCLE = 6;
  localparam real SHORTEST_NS = 4.0;    // dram_aresetn low for 4 clk cycles
  localparam int LONGEST_ACCESS = 20;   // pclk cycles kept in the tally
  localparam int POLLS = 20;

  // ACCESS LENGTH
  // Cycles from the setup phase to the cycle with pready high, sampled where the bench's manager samples.
  int unsigned on_bus = 0;
  int unsigned last_length = 0;

  always @(posedge pclk) begin
    #7.0;
    if (!apb_psel) begin
      on_bus = 0;
    end else begin
      on_bus++;
      if (apb_penable && apb_pready) begin
        last_length = on_bus;
        on_bus = 0;
      end
    end
  end

  // TALLY
  int unsigned trials = 0;
  int unsigned refused = 0;
  int unsigned failed_trials = 0;
  int unsigned after_release [LONGEST_ACCESS + 1];
  int unsigned from_reset [LONGEST_ACCESS + 1];
  int unsigned other_lengths [LONGEST_ACCESS + 1];

  function automatic string tally(int unsigned counts [LONGEST_ACCESS + 1]);
    string text;
    text = "";
    for (int length = 0; length <= LONGEST_ACCESS; length++)
      if (counts[length] != 0)
        text = {text, $sformatf(" %0d:%0d", length, counts[length])};
    return text == "" ? " none" : text;
  endfunction

  function automatic int unsigned clipped(int unsigned length);
    return length > LONGEST_ACCESS ? LONGEST_ACCESS : length;
  endfunction

  // An access takes 6 cycles, or up to 9 as the first after dram_aresetn.
  function automatic bit length_fails(string what, int unsigned length);
    if (length >= 6 && length <= 9)
      return 1'b0;
    fail("aresetn_race", $sformatf("%s took %0d pclk cycles, expected 6 to 9", what, length));
    return 1'b1;
  endfunction

  // ONE TRIAL
  // Offsets are from the release to the start of the write's setup phase.
  // dram_aresetn rises FALL_NS + LOW_NS + phase_ns after a pclk edge, and the write's setup phase begins
  // 4 + setup_cycle pclk cycles after that edge.
  task automatic trial(input int setup_cycle, input int phase_ns, input bit shortest);
    bit [31:0] prior;
    bit [31:0] written;
    bit [31:0] value;
    bit [31:0] unused;
    bit error;
    bit read_error;
    bit aborted;
    bit failed;
    real width_ns;
    real release_ns;
    real setup_ns;
    real offset_ns;
    int unsigned length;
    int polls;

    prior = 32'hA000_0000 | (32'(trials) << 13);
    written = prior ^ 32'hFFFF_E000;
    trials++;

    // a value that dram_aresetn must clear
    lre_tb.u_apb.write(PAGE_BASE_LO, prior);
    other_lengths[clipped(last_length)]++;
    failed = length_fails("write before the pulse", last_length);

    // pulse and write
    @(posedge pclk);
    #(FALL_NS);
    width_ns = shortest ? SHORTEST_NS : LOW_NS + phase_ns;
    release_ns = $realtime + LOW_NS + phase_ns;
    setup_ns = $realtime - FALL_NS + 10.0 * (4 + setup_cycle);
    offset_ns = setup_ns - release_ns;
    fork
      begin
        #(LOW_NS + phase_ns - width_ns);
        lre_tb.dram_aresetn = 1'b0;
        #(width_ns);
        lre_tb.dram_aresetn = 1'b1;
      end
      begin
        repeat (3 + setup_cycle) @(posedge pclk);
        lre_tb.u_apb.access(1'b1, PAGE_BASE_LO, written, unused, error, aborted);
      end
    join
    length = last_length;
    lre_tb.new_epoch();

    // read back once the core answers
    polls = 0;
    do begin
      lre_tb.u_apb.access(1'b0, PAGE_BASE_LO, 32'h0, value, read_error, aborted);
      other_lengths[clipped(last_length)]++;
      if (length_fails("read back", last_length))
        failed = 1'b1;
      polls++;
    end while (read_error && polls < POLLS);

    // outcome
    if (read_error) begin
      fail("aresetn_race", $sformatf("PAGE_BASE_LO still refused after %0d reads", POLLS));
      failed = 1'b1;
    end else if (error && value == written) begin
      fail("aresetn_race", $sformatf("write %0.1f ns after the release ended with PSLVERR in %0d cycles and took effect",
                                     offset_ns, length));
      failed = 1'b1;
    end else if (error && value != 32'h0) begin
      fail("aresetn_race", $sformatf("PAGE_BASE_LO reads %h after dram_aresetn and a refused write, expected 0", value));
      failed = 1'b1;
    end else if (!error && value != written) begin
      fail("aresetn_race", $sformatf("write %0.1f ns after the release ended normally, PAGE_BASE_LO reads %h, written %h",
                                     offset_ns, value, written));
      failed = 1'b1;
    end

    // A request raised while dram_aresetn is low is still high when the reset ends.
    if (setup_ns + 10.0 <= release_ns && !error) begin
      fail("aresetn_race", $sformatf("write with its request raised %0.1f ns before the release ended without PSLVERR",
                                     release_ns - setup_ns - 10.0));
      failed = 1'b1;
    end

    // length
    if (setup_ns >= release_ns) begin
      after_release[clipped(length)]++;
      if (length_fails($sformatf("write %0.1f ns after the release", offset_ns), length))
        failed = 1'b1;
    end else begin
      // Nothing bounds a write that began in reset from above.
      from_reset[clipped(length)]++;
      if (length < 6) begin
        fail("aresetn_race", $sformatf("write with its setup phase %0.1f ns before the release took %0d pclk cycles",
                                       -offset_ns, length));
        failed = 1'b1;
      end
    end

    if (error)
      refused++;
    if (failed)
      failed_trials++;
    note($sformatf("aresetn_race pulse %0.1f ns, write %0.1f ns after the release: PSLVERR %0d in %0d cycles, PAGE_BASE_LO %h",
                   width_ns, offset_ns, error, length, value));
  endtask

  // RUN
  task automatic run();
    lre_tb.deadline = lre_tb_pkg::cycle + 150_000;

    // The sweep is counted whole, so the run does not stop at the tenth error.
    error_limit = 1000;
    lre_tb.power_up();

    // setup phase from 40 ns before the release to 60 ns after it, in 1 ns steps
    for (int setup_cycle = FIRST_CYCLE; setup_cycle <= LAST_CYCLE; setup_cycle++)
      for (int phase_ns = 0; phase_ns < 10; phase_ns++)
        trial(setup_cycle, phase_ns, 1'b0);

    // the shortest pulse, with the setup phase after the release
    for (int setup_cycle = 1; setup_cycle <= LAST_CYCLE; setup_cycle++)
      for (int phase_ns = 0; phase_ns < 10; phase_ns++)
        trial(setup_cycle, phase_ns, 1'b1);

    note($sformatf("aresetn_race: %0d writes, %0d ended with PSLVERR, %0d trials failed", trials, refused, failed_trials));
    note($sformatf("aresetn_race: write lengths with the setup phase after the release:%s", tally(after_release)));
    note($sformatf("aresetn_race: write lengths with the setup phase begun in reset:%s", tally(from_reset)));
    note($sformatf("aresetn_race: lengths of the other accesses:%s", tally(other_lengths)));
  endtask

endmodule
