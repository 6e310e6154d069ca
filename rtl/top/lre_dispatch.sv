// Dispatch: four lane queues and the in-transit LSN set.
module lre_dispatch
  import lre_frontend_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              head_push,
  input  header_t           head,
  input  logic [3:0]        head_chunks,
  input  logic              head_bank,
  input  logic [1:0]        head_lane,
  input  logic [1:0]        chunk_push,
  input  logic [1:0][1:0]   chunk_lane,
  input  logic [1:0][255:0] chunk_data,
  output logic [3:0]        disp_valid,
  output logic [3:0]        disp_head,
  output logic [3:0][255:0] disp_data,
  input  logic [3:0]        disp_wcredit,
  input  logic [3:0]        disp_qcredit,
  output logic [3:0]        head_pop,
  output logic [3:0][1:0]   chunk_pop,
  output logic              transit_free,
  output logic              transit_valid,
  output logic [63:0]       transit_lsn,
  output logic              empty
);

  logic [TRANSIT_BITS-1:0]        alloc_tag;
  logic [3:0]                     sent;
  logic [3:0][TRANSIT_BITS-1:0]   sent_tag;
  logic [3:0]                     lane_empty;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                    push;
    logic [1:0]              chunk_here;
    logic                    wcredit;
    logic                    qcredit;
    logic                    valid;
    logic                    head_word;
    logic [255:0]            data;
    logic                    pop;
    logic [1:0]              chunk_popped;
    logic                    header_sent;
    logic [TRANSIT_BITS-1:0] tag;
    logic                    drained;

    // Per-lane inputs go through local signals, which Icarus needs to elaborate the loop.
    assign push = head_push && head_lane == lane;
    assign chunk_here = {chunk_push[1] && chunk_lane[1] == lane, chunk_push[0] && chunk_lane[0] == lane};
    assign wcredit = disp_wcredit[lane];
    assign qcredit = disp_qcredit[lane];

    lre_dispatch_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .head_push   (push),
      .head        (head),
      .head_chunks (head_chunks),
      .head_bank   (head_bank),
      .head_tag    (alloc_tag),
      .chunk_push  (chunk_here),
      .chunk_data  (chunk_data),
      .disp_wcredit(wcredit),
      .disp_qcredit(qcredit),
      .disp_valid  (valid),
      .disp_head   (head_word),
      .disp_data   (data),
      .head_pop    (pop),
      .chunk_pop   (chunk_popped),
      .sent        (header_sent),
      .sent_tag    (tag),
      .empty       (drained)
    );

    assign disp_valid[lane] = valid;
    assign disp_head[lane] = head_word;
    assign disp_data[lane] = data;
    assign head_pop[lane] = pop;
    assign chunk_pop[lane] = chunk_popped;
    assign sent[lane] = header_sent;
    assign sent_tag[lane] = tag;
    assign lane_empty[lane] = drained;
  end

  lre_transit u_transit (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .alloc        (head_push),
    .alloc_lsn    (head.lsn),
    .alloc_tag    (alloc_tag),
    .sent         (sent),
    .sent_tag     (sent_tag),
    .free         (transit_free),
    .transit_valid(transit_valid),
    .transit_lsn  (transit_lsn)
  );

  assign empty = &lane_empty;

endmodule
