// Header decode and checks, page hash, and the drop of malformed records with their chunks.
module lre_record_check
  import lre_frontend_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [1023:0]   window,
  input  command_t        command,
  output logic            head_push,
  output header_t         head,
  output logic [3:0]      head_chunks,
  output logic            head_bank,
  output logic [1:0]      head_lane,
  output logic [1:0]      chunk_push,
  output logic [1:0][1:0] chunk_lane,
  output logic            drop_head,
  output logic [1:0]      drop_head_lane,
  output logic [1:0]      drop_chunk,
  output logic [1:0][1:0] drop_chunk_lane,
  output logic [63:0]     last_lsn,
  output logic            empty
);

  // HEADER SELECT
  logic [119:0]      header_q;    // reserved byte not kept
  logic              head_q;
  logic [3:0]        chunks_q;
  logic              bank_q;
  logic [1:0]        slot_q;
  logic [1:0]        fresh_q;
  logic [1:0][1:0]   lane_q;
  logic              header_clk;
  logic [14:0]       header_select;
  logic [119:0]      header_word;

  lre_clock_gate u_header_gate (
    .clk      (clk),
    .enable   (command.head_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  assign header_select = command.head_word;

  always_comb begin
    header_word = '0;
    for (int w = 0; w < 15; w++) begin
      header_word = header_word | (window[64*w +: 120] & {120{header_select[w]}});
    end
  end

  always_ff @(posedge header_clk) begin
    header_q <= header_word;
    chunks_q <= command.head_chunks;
    bank_q <= command.head_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 1'b0;
      slot_q <= '0;
    end else begin
      head_q <= command.head_valid;
      slot_q <= {command.slot[1].valid, command.slot[0].valid};
    end
  end

  always_ff @(posedge clk) begin
    fresh_q <= {command.slot[1].fresh, command.slot[0].fresh};
    lane_q <= {command.slot[1].lane, command.slot[0].lane};
  end

  // CHECKS
  logic [63:0] lsn;
  logic [31:0] page;
  logic [12:0] offset;
  logic [7:0]  length_m1;
  logic [2:0]  kind;
  logic        too_long;
  logic        malformed;
  logic        accept;
  logic        reject;
  logic        record_dropped;   // chunks still to come belong to a dropped record
  logic [1:0]  slot_dropped;

  assign lsn = header_q[63:0];
  assign page = header_q[95:64];
  assign offset = header_q[108:96];
  assign length_m1 = header_q[116:109];
  assign kind = header_q[119:117];
  assign too_long = {1'b0, offset} + {6'd0, length_m1} > 14'd8191;

  assign malformed = kind != 3'd1 || offset < 13'd8 || too_long || lsn <= last_lsn;
  assign accept = head_q & ~malformed;
  assign reject = head_q & malformed;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_dropped[s] = fresh_q[s] ? malformed : record_dropped;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lsn <= '0;
      record_dropped <= 1'b0;
    end else if (head_q) begin
      if (accept) begin
        last_lsn <= lsn;
      end
      record_dropped <= malformed;
    end
  end

  // LANE QUEUE WRITES
  // The lane queues and the in-transit set take the decision of this cycle directly, so a header
  // and its first chunks reach the lane queue one cycle after the header is selected.
  assign head_push = accept;
  assign head.lsn = lsn;
  assign head.page = page;
  assign head.offset = offset;
  assign head.length_m1 = length_m1;
  assign head.index = page[9:2] ^ page[17:10] ^ page[25:18] ^ {2'b00, page[31:26]};
  assign head_chunks = chunks_q;
  assign head_bank = bank_q;
  assign head_lane = page[1:0];
  assign chunk_push = slot_q & ~slot_dropped;
  assign chunk_lane = lane_q;

  // Credits of dropped words go back a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_head <= 1'b0;
      drop_chunk <= '0;
    end else begin
      drop_head <= reject;
      drop_chunk <= slot_q & slot_dropped;
    end
  end

  always_ff @(posedge clk) begin
    drop_head_lane <= page[1:0];
    drop_chunk_lane <= lane_q;
  end

  assign empty = ~head_q & ~|slot_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!accept || lsn > last_lsn)
        else $error("accepted LSN not above the last accepted one");
    end
  end

endmodule
