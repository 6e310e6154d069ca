// In-transit LSNs: every record from its entry into a lane FIFO until the lanes report it.
module lre_transit
  import lre_frontend_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         alloc,
  input  logic [63:0]                  alloc_lsn,
  output logic [TRANSIT_BITS-1:0]      alloc_tag,
  input  logic [3:0]                   sent,        // a header goes out on lane k next cycle
  input  logic [3:0][TRANSIT_BITS-1:0] sent_tag,
  output logic                         free,        // the oldest entry left this cycle
  output logic                         transit_valid,
  output logic [63:0]                  transit_lsn
);

  localparam int HOLD = lre_pkg::TRANSIT_CYCLES;

  logic [TRANSIT_DEPTH-1:0][63:0] lsn;
  logic [TRANSIT_DEPTH-1:0]       done;
  logic [TRANSIT_DEPTH-1:0]       head;        // one-hot oldest entry
  logic [TRANSIT_DEPTH-1:0][63:0] lsn_masked;
  logic [63:0]                    head_lsn;
  logic [TRANSIT_BITS-1:0]        tail;
  logic [TRANSIT_BITS:0]          count;
  logic [TRANSIT_DEPTH-1:0]       expire;
  logic [3:0][HOLD-1:0]           hold_valid;
  logic [3:0][HOLD-1:0][TRANSIT_BITS-1:0] hold_tag;

  assign alloc_tag = tail;
  assign free = (count != '0) & |(done & head);

  // HOLD LINES
  // A header sent in cycle t is on the lane bus in t + 1. Its entry is marked done at the end of
  // t + HOLD and can leave one cycle later, so the registered output keeps it through t + HOLD + 2.
  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid[lane] <= '0;
      end else begin
        hold_valid[lane] <= {hold_valid[lane][HOLD-2:0], sent[lane]};
      end
    end

    always_ff @(posedge clk) begin
      hold_tag[lane] <= {hold_tag[lane][HOLD-2:0], sent_tag[lane]};
    end
  end

  for (genvar i = 0; i < TRANSIT_DEPTH; i++) begin : g_expire
    logic [3:0] hit;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign hit[lane] = hold_valid[lane][HOLD-1] && hold_tag[lane][HOLD-1] == TRANSIT_BITS'(i);
    end

    assign expire[i] = |hit;
  end

  // ENTRIES
  for (genvar i = 0; i < TRANSIT_DEPTH; i++) begin : g_entry
    logic entry_clk;

    lre_clock_gate u_gate (
      .clk      (clk),
      .enable   (alloc && tail == TRANSIT_BITS'(i)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] lsn_q;

    always_ff @(posedge entry_clk) begin
      lsn_q <= alloc_lsn;
    end

    assign lsn[i] = lsn_q;
    assign lsn_masked[i] = lsn_q & {64{head[i]}};

    always_ff @(posedge clk) begin
      if (reset) begin
        done[i] <= 1'b0;
      end else if (alloc && tail == TRANSIT_BITS'(i)) begin
        done[i] <= 1'b0;
      end else if (expire[i]) begin
        done[i] <= 1'b1;
      end
    end
  end

  always_comb begin
    head_lsn = '0;
    for (int i = 0; i < TRANSIT_DEPTH; i++) begin
      head_lsn = head_lsn | lsn_masked[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= TRANSIT_DEPTH'(1);
      tail <= '0;
      count <= '0;
      transit_valid <= 1'b0;
      transit_lsn <= '0;
    end else begin
      if (free) begin
        head <= {head[TRANSIT_DEPTH-2:0], head[TRANSIT_DEPTH-1]};
      end
      tail <= tail + TRANSIT_BITS'(alloc);
      count <= count + (TRANSIT_BITS+1)'(alloc) - (TRANSIT_BITS+1)'(free);
      transit_valid <= (count != '0) | alloc;
      if (count != '0) begin
        transit_lsn <= head_lsn;
      end else if (alloc) begin
        transit_lsn <= alloc_lsn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!alloc || count <= (TRANSIT_BITS+1)'(TRANSIT_DEPTH - 1))
        else $error("in-transit set overflow");
      assert (!alloc || count == '0 || alloc_lsn > lsn[tail - TRANSIT_BITS'(1)])
        else $error("in-transit LSNs out of order");
    end
  end

endmodule
