// Core reset control: power-on reset, draining reset request and the memory-test hold.
module lre_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,             // pin, asynchronous
  input  logic       dram_aresetn,      // pin, asynchronous
  input  logic       test_mode,
  input  logic       test_request,      // one-cycle pulse: a memory test was asked for
  input  logic       test_finished,     // every unit has ended its memory test
  input  logic       port_quiet,        // page port has nothing started or owed
  output logic       por,               // immediate reset, straight from the synchronizer
  output logic       ingest_block,      // stop ingest before the drain state is reached
  output logic       draining,
  output logic       core_busy,         // registers must refuse accesses
  output logic       core_reset,
  output logic       frontend_reset,
  output logic [3:0] lane_rst_n,
  output logic       frontend_bist_start,
  output logic [3:0] lane_bist_start
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    HOLD,
    TEST
  } state_t;

  logic   reset_request;
  logic   test_pending;
  logic   [2:0] hold_count;             // cycles spent in HOLD, saturating
  logic   hold_long;
  state_t state;
  state_t next_state;

  // SYNCHRONIZERS
  lre_reset_sync u_por_sync (
    .clk        (clk),
    .reset_n_pin(dram_aresetn),
    .test_mode  (test_mode),
    .reset      (por)
  );

  lre_reset_sync u_request_sync (
    .clk        (clk),
    .reset_n_pin(rst_n),
    .test_mode  (test_mode),
    .reset      (reset_request)
  );

  // STATE
  // Drain bound: the core reset is asserted at most two cycles after the last owed response or ready handshake, one
  // cycle for the page port's counters and one to enter HOLD, against the 16 that the interface allows.
  always_comb begin
    next_state = state;
    case (state)
      RUN:
        if (reset_request || test_request)
          next_state = DRAIN;
      DRAIN:
        if (port_quiet)
          next_state = HOLD;
      HOLD:
        if (test_pending)
          next_state = TEST;
        else if (!reset_request && hold_long)
          next_state = RUN;
      TEST:
        if (test_finished)
          next_state = HOLD;
    endcase
  end

  // The core reset lasts at least eight cycles, so that the lanes' retimed reset and their registered reports
  // have cleared before the spine's watermark and counters leave reset.
  assign hold_long = (hold_count == 3'd7);

  always_ff @(posedge clk) begin
    if (por || state != HOLD)
      hold_count <= '0;
    else if (!hold_long)
      hold_count <= hold_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (por) begin
      state <= HOLD;
      test_pending <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state == TEST)
        test_pending <= 1'b0;
      else if (test_request && state != TEST)
        test_pending <= 1'b1;
    end
  end

  // OUTPUT FLIP-FLOPS
  // One copy of the core reset for the spine, one for the front end and one per lane, each placed near its load.
  logic hold_next;

  assign hold_next = (next_state == HOLD) || (next_state == TEST);

  always_ff @(posedge clk) begin
    if (por) begin
      core_reset <= 1'b1;
      frontend_reset <= 1'b1;
      lane_rst_n <= '0;
      frontend_bist_start <= 1'b0;
      lane_bist_start <= '0;
    end else begin
      core_reset <= hold_next;
      frontend_reset <= hold_next;
      lane_rst_n <= {4{!hold_next}};
      frontend_bist_start <= (next_state == TEST);
      lane_bist_start <= {4{next_state == TEST}};
    end
  end

  assign draining = (state == DRAIN);
  assign ingest_block = por || reset_request;
  assign core_busy = (state != RUN) || reset_request || test_request;

endmodule
