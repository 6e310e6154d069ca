// Register file in the core clock domain, reached from the APB bridge.
module lre_regs (
  input  logic             clk,
  input  logic             por,              // resets the handshake side
  input  logic             reset,            // core reset, resets the registers
  input  logic             core_busy,

  // FROM AND TO THE APB BRIDGE
  input  logic             request,          // pclk domain
  input  logic             request_write,    // pclk domain, held while request is high
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_rdata,

  // STATUS
  input  logic             frontend_idle,
  input  logic             transit_valid,
  input  logic [3:0]       lane_idle,
  input  logic [3:0]       lane_wcredit,
  input  logic             flush_busy,
  input  logic             flush_done,
  input  logic [63:0]      flush_lsn,
  input  logic [63:0]      wmark_lsn,

  // EVENTS
  input  logic             error_pulse,
  input  logic             record_pulse,
  input  logic [3:0]       applied,
  input  logic [3:0]       skipped,
  input  logic [3:0]       swapin,
  input  logic [1:0]       dram_errors,

  // CONTROL
  output logic [47:13]     page_base,
  output logic             flush_start
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] PAGE_BASE_LO = 4'h3;
  localparam logic [3:0] PAGE_BASE_HI = 4'h4;
  localparam logic [3:0] ERR_COUNT = 4'h5;
  localparam logic [3:0] RECORD_COUNT = 4'h6;
  localparam logic [3:0] APPLIED_COUNT = 4'h7;
  localparam logic [3:0] SKIPPED_COUNT = 4'h8;
  localparam logic [3:0] SWAP_COUNT = 4'h9;
  localparam logic [3:0] DRAM_ERR_COUNT = 4'hA;
  localparam logic [3:0] FLUSH_LSN_LO = 4'hC;
  localparam logic [3:0] FLUSH_LSN_HI = 4'hD;
  localparam logic [3:0] WMARK_LO = 4'hE;
  localparam logic [3:0] WMARK_HI = 4'hF;

  logic        request_seen;
  logic        armed;                  // request seen low since the last access or reset
  logic [1:0]  settle;
  logic        listed;
  logic [3:0]  index;
  logic        access;
  logic        write_enable;
  logic [31:0] read_value;

  logic        status_idle;
  logic [3:0]  swept;
  logic [31:0] error_count;
  logic [31:0] record_count;
  logic [31:0] applied_count;
  logic [31:0] skipped_count;
  logic [31:0] swap_count;
  logic [31:0] dram_error_count;

  // HANDSHAKE
  // The request synchronizer resets to 1, so that a request still high after dram_aresetn is never seen to fall and
  // arm the handshake; it is answered with an error instead. Its reset value is not a request, so nothing is answered
  // until the synchronizer shows the pin again (settle), or a phantom acknowledge could end the bridge's next access.
  lre_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .reset(por),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge clk) begin
    if (por)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign index = request_address[5:2];
  assign listed = request_address[11:6] == 6'd0 && request_address[1:0] == 2'd0 && index != 4'hB;
  assign access = request_seen && !acknowledge && armed && !core_busy && listed;
  assign write_enable = access && request_write;

  // An access refused here still completes, with an error, so the bridge is never left waiting. The error is decided
  // with the access, at the edge that raises acknowledge, and held until the next access. It resets to 1, so that an
  // access that dram_aresetn cuts short before the bridge has seen its acknowledge ends with pslverr. An access whose
  // acknowledge the bridge has already seen can still end normally, because the bridge may sample the error before the
  // reset value has passed its synchronizer.
  always_ff @(posedge clk) begin
    if (por) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
      response_error <= 1'b1;
    end else if (!acknowledge) begin
      if (!settle[1]) begin
        armed <= 1'b0;
      end else if (request_seen) begin
        acknowledge <= 1'b1;
        armed <= 1'b0;
        response_error <= !access;
      end else begin
        armed <= 1'b1;
      end
    end else begin
      if (!request_seen) begin
        acknowledge <= 1'b0;
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      response_rdata <= read_value;
  end

  // READ
  always_comb begin
    read_value = '0;
    case (index)
      ID:             read_value = lre_pkg::BLOCK_ID;
      STATUS:         read_value = {28'd0, ~&swept, flush_done, flush_busy, status_idle};
      PAGE_BASE_LO:   read_value = {page_base[31:13], 13'd0};
      PAGE_BASE_HI:   read_value = {16'd0, page_base[47:32]};
      ERR_COUNT:      read_value = error_count;
      RECORD_COUNT:   read_value = record_count;
      APPLIED_COUNT:  read_value = applied_count;
      SKIPPED_COUNT:  read_value = skipped_count;
      SWAP_COUNT:     read_value = swap_count;
      DRAM_ERR_COUNT: read_value = dram_error_count;
      FLUSH_LSN_LO:   read_value = flush_lsn[31:0];
      FLUSH_LSN_HI:   read_value = flush_lsn[63:32];
      WMARK_LO:       read_value = wmark_lsn[31:0];
      WMARK_HI:       read_value = wmark_lsn[63:32];
      default:        read_value = '0;
    endcase
  end

  // CONFIGURATION
  // PAGE_BASE is kept through core resets and memory tests.
  always_ff @(posedge clk) begin
    if (por) begin
      page_base <= '0;
    end else begin
      if (write_enable && index == PAGE_BASE_LO)
        page_base[31:13] <= request_wdata[31:13];
      if (write_enable && index == PAGE_BASE_HI)
        page_base[47:32] <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      flush_start <= 1'b0;
    else
      flush_start <= write_enable && index == CTRL && request_wdata[0];
  end

  // STATUS
  // The page tables are swept after every core reset; a lane's first window credit marks the end of its sweep.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b0;
      swept <= '0;
    end else begin
      status_idle <= frontend_idle && !transit_valid && (&lane_idle);
      swept <= swept | lane_wcredit;
    end
  end

  // COUNTERS
  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [1:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= '0;
      record_count <= '0;
      applied_count <= '0;
      skipped_count <= '0;
      swap_count <= '0;
      dram_error_count <= '0;
    end else begin
      if (write_enable && index == ERR_COUNT)
        error_count <= '0;
      else
        error_count <= saturate(error_count, {1'b0, error_pulse});
      if (write_enable && index == DRAM_ERR_COUNT)
        dram_error_count <= '0;
      else
        dram_error_count <= saturate(dram_error_count, 2'(dram_errors[0]) + 2'(dram_errors[1]));
      record_count <= record_count + 32'(record_pulse);
      applied_count <= applied_count + 32'(ones(applied));
      skipped_count <= skipped_count + 32'(ones(skipped));
      swap_count <= swap_count + 32'(ones(swapin));
    end
  end

endmodule
