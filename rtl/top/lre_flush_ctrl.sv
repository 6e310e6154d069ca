// Flush control: stop ingest, wait for the engine to empty, then write back every dirty page.
module lre_flush_ctrl (
  input  logic        clk,
  input  logic        por,
  input  logic        reset,             // core reset, abandons a running flush
  input  logic        start,
  input  logic        frontend_idle,
  input  logic        transit_valid,
  input  logic [63:0] last_lsn,
  input  logic [3:0]  lane_wm_valid,     // from the spine receive registers
  input  logic [3:0]  lane_idle,
  input  logic [3:0]  lane_clean,
  output logic        stop,
  output logic [3:0]  lane_flush,        // one-cycle pulse to each lane
  output logic        busy,
  output logic        done,
  output logic [63:0] flush_lsn
);

  typedef enum logic [1:0] {
    IDLE,
    EMPTY,       // waiting for staging, parser, dispatch and the lanes to empty
    WRITE_BACK   // waiting for every lane to be clean
  } state_t;

  state_t     state;
  logic       empty;
  logic [2:0] settle;

  // A record stays in the transit set until its lane's report is in the receive register, so none slips between them.
  assign empty = frontend_idle && !transit_valid && !(|lane_wm_valid) && (&lane_idle);

  // SEQUENCE
  // lane_clean is not looked at for six cycles after the pulse, because until the lane has answered it may still show
  // the state from before the pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      lane_flush <= '0;
      settle <= '0;
    end else begin
      lane_flush <= '0;
      case (state)
        IDLE:
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            state <= EMPTY;
          end
        EMPTY:
          if (empty) begin
            lane_flush <= '1;
            settle <= 3'd6;
            state <= WRITE_BACK;
          end
        WRITE_BACK:
          if (settle != 3'd0) begin
            settle <= settle - 1'b1;
          end else if (&lane_clean) begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign stop = busy;

  // FLUSH LSN
  // Written only when the flush completes, so that an abandoned flush never replaces the last good restart point.
  // Ingest is stopped for the whole flush, so last_lsn is the value it had when the engine emptied.
  always_ff @(posedge clk) begin
    if (por)
      flush_lsn <= '0;
    else if (!reset && state == WRITE_BACK && settle == 3'd0 && (&lane_clean))
      flush_lsn <= last_lsn;
  end

endmodule
