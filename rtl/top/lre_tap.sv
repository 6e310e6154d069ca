// IEEE 1149.1 test access port with the memory-test instructions.
module lre_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_request,        // held until acknowledged
  input  logic        mbist_acknowledge,    // core clock domain
  input  logic        result_done,          // core clock domain
  input  logic        result_fail,          // core clock domain, stable while result_done
  input  logic [55:0] result_macros         // core clock domain, stable while result_done
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [57:0] dr_shift;
  logic [57:0] dr_next;
  logic        acknowledge_seen;
  logic        done_seen;

  // SYNCHRONIZERS
  // No reset on these two: trst_n is the only reset in this domain, and it is asynchronous.
  lre_sync u_acknowledge_sync (
    .clk  (tck),
    .reset(1'b0),
    .d    (mbist_acknowledge),
    .q    (acknowledge_seen)
  );

  lre_sync u_done_sync (
    .clk  (tck),
    .reset(1'b0),
    .d    (result_done),
    .q    (done_seen)
  );

  // STATE MACHINE
  // The casts let Icarus accept a conditional between two enum values.
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    next_state = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_DR:        next_state = state_t'(tms ? SELECT_IR : CAPTURE_DR);
      CAPTURE_DR:       next_state = state_t'(tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         next_state = state_t'(tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         next_state = state_t'(tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         next_state = state_t'(tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         next_state = state_t'(tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        next_state = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_IR:        next_state = state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       next_state = state_t'(tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         next_state = state_t'(tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         next_state = state_t'(tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         next_state = state_t'(tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         next_state = state_t'(tms ? UPDATE_IR : SHIFT_IR);
      UPDATE_IR:        next_state = state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
    endcase
  end

  // DATA REGISTER SHIFT
  // One shift register serves every data register; tdi enters at the selected register's top bit.
  always_comb begin
    dr_next = {1'b0, dr_shift[57:1]};
    case (instruction)
      IDCODE:     dr_next[31] = tdi;
      MBIST_STAT: dr_next[57] = tdi;
      default:    dr_next[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= IDCODE;
      ir_shift <= '0;
      dr_shift <= '0;
      mbist_request <= 1'b0;
    end else begin
      state <= next_state;

      case (state)
        TEST_LOGIC_RESET:
          instruction <= IDCODE;
        CAPTURE_IR:
          ir_shift <= 4'b0001;
        SHIFT_IR:
          ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:
          instruction <= ir_shift;
        CAPTURE_DR:
          case (instruction)
            IDCODE:     dr_shift <= {26'd0, lre_pkg::JTAG_IDCODE};
            MBIST_STAT: dr_shift <= done_seen ? {result_macros, result_fail, 1'b1} : 58'd0;
            default:    dr_shift <= 58'd0;
          endcase
        SHIFT_DR:
          dr_shift <= dr_next;
        default: ;
      endcase

      // four-phase handshake into the core clock domain
      if (state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0] && !acknowledge_seen)
        mbist_request <= 1'b1;
      else if (acknowledge_seen)
        mbist_request <= 1'b0;
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
