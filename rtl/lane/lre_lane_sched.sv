// Scheduler: picks the next record to apply and the waiting page to swap in.
module lre_lane_sched
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [DEPTH-1:0] head_mask,
  input  logic [DEPTH-1:0] entry_blocking,
  input  logic [DEPTH-1:0] entry_ready,
  input  logic [DEPTH-1:0] entry_loaded,
  input  logic [DEPTH-1:0] entry_wait,
  input  logic [DEPTH-1:0] entry_match [2],

  input  logic [1:0]       slot_valid,
  input  logic [1:0]       slot_swapping,
  input  logic [1:0]       slot_dirty,
  input  logic [1:0]       slot_busy,

  input  logic             apply_free,
  input  logic             swap_free,

  output logic [DEPTH-1:0] pick_take,
  output logic             pick_valid,
  output logic [DEPTH-1:0] pick_entry,
  output logic             pick_slot,

  output logic             swap_valid,
  output logic [DEPTH-1:0] swap_entry,
  output logic             swap_victim
);

  logic [1:0][DEPTH-1:0] page_first;
  logic [1:0][DEPTH-1:0] page_first_q;
  logic [1:0]       resident;
  logic [DEPTH-1:0] eligible;
  logic             pick_allowed;
  logic [DEPTH-1:0] pick_oldest;
  logic [DEPTH-1:0] homeless;
  logic [DEPTH-1:0] swap_oldest;
  logic [1:0]       victim_free;
  logic             victim;

  // OLDEST OPEN ENTRY OF EACH RESIDENT PAGE
  // Entries already in the apply unit do not block, because that unit applies in order.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    lre_ring_first #(.N(DEPTH)) u_page_first (
      .request   (entry_blocking & entry_match[s]),
      .head_mask (head_mask),
      .grant     (page_first[s])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        page_first_q[s] <= '0;
      end else begin
        page_first_q[s] <= page_first[s];
      end
    end
  end

  // PICK
  // A registered page_first is a cycle late, which can only delay a pick, since the set of older
  // blocking entries of a resident page never grows.
  assign resident = slot_valid & ~slot_swapping;
  assign eligible = ((page_first_q[0] & {DEPTH{resident[0]}}) | (page_first_q[1] & {DEPTH{resident[1]}})) & entry_ready & entry_loaded;
  assign pick_allowed = apply_free && !pick_valid;

  lre_ring_first #(.N(DEPTH)) u_pick (
    .request   (eligible),
    .head_mask (head_mask),
    .grant     (pick_oldest)
  );

  assign pick_take = pick_oldest & {DEPTH{pick_allowed}};

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |pick_take;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= pick_take;
    pick_slot <= |(pick_take & entry_match[1]);
  end

  // SWAP CANDIDATE
  // Only a page held in neither slot is fetched, so one page never has two copies.
  assign homeless = entry_wait & ~entry_match[0] & ~entry_match[1];

  lre_ring_first #(.N(DEPTH)) u_swap_oldest (
    .request   (homeless),
    .head_mask (head_mask),
    .grant     (swap_oldest)
  );

  // Victim preference: an empty slot, then a clean one, then slot 0
  assign victim_free = ~slot_busy & ~slot_swapping;
  always_comb begin
    if (!victim_free[0]) begin
      victim = 1'b1;
    end else if (!victim_free[1]) begin
      victim = 1'b0;
    end else if (!slot_valid[0]) begin
      victim = 1'b0;
    end else if (!slot_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = slot_dirty[0] && !slot_dirty[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_valid <= 1'b0;
    end else begin
      swap_valid <= swap_free && (|homeless) && (|victim_free);
    end
  end

  always_ff @(posedge clk) begin
    swap_entry <= swap_oldest;
    swap_victim <= victim;
  end

endmodule
