// APB3 slave on pclk that passes each access to the core clock domain over a four-phase handshake.
module lre_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // TO AND FROM THE CORE CLOCK DOMAIN
  output logic        request,             // level, the fields below are held while it is high
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata       // held while acknowledge is high
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SAMPLE
  } state_t;

  logic   reset;
  logic   acknowledge_seen;
  logic   error_seen;
  state_t state;

  lre_reset_sync u_reset_sync (
    .clk        (pclk),
    .reset_n_pin(presetn),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  // The acknowledge synchronizer resets to 1, so that after a reset no request is raised before the core side is seen idle.
  lre_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .reset(reset),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // The error bit changes with acknowledge, and its synchronizer can resolve one edge later, so SAMPLE waits one cycle.
  lre_sync u_error_sync (
    .clk  (pclk),
    .reset(reset),
    .d    (response_error),
    .q    (error_seen)
  );

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      case (state)
        IDLE:
          if (psel && !pready && !acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        WAIT:
          if (acknowledge_seen)
            state <= SAMPLE;
        SAMPLE: begin
          request <= 1'b0;
          pready <= 1'b1;
          pslverr <= error_seen;
          prdata <= response_rdata;
          state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state == IDLE && psel && !pready && !acknowledge_seen) begin
      request_write <= pwrite;
      request_address <= paddr;
      request_wdata <= pwdata;
    end
  end

  // For two pclk edges after presetn falls the bridge still runs and can raise pready while the manager, in reset, has
  // dropped psel. The check is therefore off from the fall until the synchronized reset takes over.
  a_no_early_ready: assert property (@(posedge pclk) disable iff (reset || !presetn || !u_reset_sync.stage1)
    !pready || (psel && penable))
    else $error("pready outside an access phase");

endmodule
