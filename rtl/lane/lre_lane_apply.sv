// Apply unit: read, rotate, merge and write back one page beat every two cycles.
module lre_lane_apply
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH,
  localparam int IBITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             pick_valid,
  input  logic [DEPTH-1:0] pick_entry,
  input  logic             pick_slot,
  input  logic [63:0]      entry_lsn [DEPTH],
  input  logic [12:0]      entry_offset [DEPTH],
  input  logic [7:0]       entry_length [DEPTH],
  input  logic [3:0]       entry_chunks [DEPTH],
  input  logic [6:0]       entry_queue [DEPTH],
  input  logic [1:0]       slot_swapping,
  output logic             apply_free,

  output logic             slot_update,
  output logic             slot_update_slot,
  output logic [63:0]      slot_update_lsn,

  output logic             queue_read,
  output logic [6:0]       queue_address,
  input  logic [255:0]     queue_rdata,

  output logic             buffer_ce,
  output logic             buffer_we,
  output logic             buffer_slot,
  output logic [7:0]       buffer_address,
  output logic             merge_valid,
  output logic             merge_slot,
  output logic [255:0]     merged,
  input  logic [255:0]     buffer_rdata [2],
  input  logic [255:0]     buffer_wdata [2],

  output logic             done_valid,
  output logic [IBITS-1:0] done_entry
);

  // Next record
  logic [63:0]      pick_lsn;
  logic [12:0]      pick_offset;
  logic [7:0]       pick_length;
  logic [3:0]       pick_chunks;
  logic [6:0]       pick_queue;
  logic [IBITS-1:0] pick_index;
  logic             next_valid;
  logic [IBITS-1:0] next_entry;
  logic             next_slot;
  logic [7:0]       next_beat;
  logic [4:0]       next_shift;
  logic [4:0]       next_end;
  logic [3:0]       next_chunks;
  logic [6:0]       next_queue;

  // Issue
  logic             phase;
  logic             issue;
  logic             take_next;
  logic             current_valid;
  logic [IBITS-1:0] current_entry;
  logic             current_slot;
  logic [7:0]       current_beat;
  logic [6:0]       current_queue;
  logic             current_first;
  logic [3:0]       current_left;
  logic [4:0]       current_shift;
  logic [4:0]       current_end;

  // Read stage
  logic             read_valid;
  logic [IBITS-1:0] read_entry;
  logic             read_slot;
  logic [7:0]       read_beat;
  logic             read_first;
  logic             read_last;
  logic [4:0]       read_shift;
  logic [4:0]       read_end;
  logic [1:0]       forward;
  logic [31:0]      start_mask;
  logic [31:0]      end_mask;
  logic [4:0]       read_rotate;
  logic [255:0]     coarse_stage [3];
  logic             read_clk;

  // Merge stage
  logic [IBITS-1:0] merge_entry;
  logic [7:0]       merge_beat;
  logic             merge_last;
  logic [255:0]     merge_page;
  logic [255:0]     merge_chunk;
  logic [31:0]      merge_mask;
  logic [2:0]       merge_rotate;
  logic [255:0]     fine_stage [4];

  // Write stage
  logic             write_valid;
  logic [IBITS-1:0] write_entry;
  logic             write_slot;
  logic [7:0]       write_beat;
  logic             write_last;

  // PICKED RECORD FIELDS
  always_comb begin
    pick_lsn = '0;
    pick_offset = '0;
    pick_length = '0;
    pick_chunks = '0;
    pick_queue = '0;
    pick_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_lsn = pick_lsn | (entry_lsn[i] & {64{pick_entry[i]}});
      pick_offset = pick_offset | (entry_offset[i] & {13{pick_entry[i]}});
      pick_length = pick_length | (entry_length[i] & {8{pick_entry[i]}});
      pick_chunks = pick_chunks | (entry_chunks[i] & {4{pick_entry[i]}});
      pick_queue = pick_queue | (entry_queue[i] & {7{pick_entry[i]}});
      pick_index = pick_index | (IBITS'(i) & {IBITS{pick_entry[i]}});
    end
  end

  // The slot takes the record's LSN and turns dirty when the record is picked. Nothing reads the
  // slot LSN for a write-back before the record is done, and a later check compares a younger LSN.
  assign slot_update = pick_valid;
  assign slot_update_slot = pick_slot;
  assign slot_update_lsn = pick_lsn;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      next_entry <= pick_index;
      next_slot <= pick_slot;
      next_beat <= pick_offset[12:5];
      next_shift <= pick_offset[4:0];
      next_end <= pick_offset[4:0] + pick_length[4:0];
      next_chunks <= pick_chunks;
      next_queue <= pick_queue;
    end
  end

  assign apply_free = !next_valid;

  // ISSUE
  // Reads go out on phase 0 and writes, three cycles later, on phase 1, so the two never meet.
  assign issue = current_valid && !phase;
  assign take_next = next_valid && (!current_valid || (issue && current_left == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      phase <= !phase;
      if (pick_valid) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
      if (take_next) begin
        current_valid <= 1'b1;
      end else if (issue && current_left == 4'd0) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      current_entry <= next_entry;
      current_slot <= next_slot;
      current_beat <= next_beat;
      current_queue <= next_queue;
      current_first <= 1'b1;
      current_left <= next_chunks;
      current_shift <= next_shift;
      current_end <= next_end;
    end else if (issue) begin
      current_beat <= current_beat + 8'd1;
      current_queue <= current_queue + 7'd1;
      current_first <= 1'b0;
      current_left <= current_left - 4'd1;
    end
  end

  assign queue_read = issue;
  assign queue_address = current_queue;

  // READ STAGE
  // A read that meets the previous beat of the same slot and address takes the merged beat from
  // the slot's write register, because the macro is written only in the following cycle. The
  // compare is made a cycle ahead so that the wide select comes from a flip-flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      forward <= '0;
    end else begin
      read_valid <= issue;
      forward[0] <= issue && merge_valid && !merge_slot && !current_slot && merge_beat == current_beat;
      forward[1] <= issue && merge_valid && merge_slot && current_slot && merge_beat == current_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_entry <= current_entry;
      read_slot <= current_slot;
      read_beat <= current_beat;
      read_first <= current_first;
      read_last <= current_left == 4'd0;
      read_shift <= current_shift;
      read_end <= current_end;
    end
  end

  assign start_mask = read_first ? (32'hFFFF_FFFF << read_shift) : 32'hFFFF_FFFF;
  assign end_mask = read_last ? (32'hFFFF_FFFF >> (5'd31 - read_end)) : 32'hFFFF_FFFF;

  // Chunk 0 rotates left by the offset within its beat, later chunks are already aligned. The
  // rotator is split over two stages: 16 and 8 bytes here, 4, 2 and 1 in the merge stage.
  assign read_rotate = read_first ? read_shift : 5'd0;
  assign coarse_stage[0] = queue_rdata;
  for (genvar b = 0; b < 2; b++) begin : g_coarse
    localparam int SHIFT = 128 >> b;
    assign coarse_stage[b+1] = read_rotate[4-b] ? {coarse_stage[b][255-SHIFT:0], coarse_stage[b][255:256-SHIFT]} : coarse_stage[b];
  end

  lre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (forward[0]) begin
      merge_page <= buffer_wdata[0];
    end else if (forward[1]) begin
      merge_page <= buffer_wdata[1];
    end else begin
      merge_page <= buffer_rdata[read_slot];
    end
    merge_chunk <= coarse_stage[2];
    merge_mask <= start_mask & end_mask;
    merge_rotate <= read_rotate[2:0];
  end

  // MERGE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merge_entry <= read_entry;
      merge_slot <= read_slot;
      merge_beat <= read_beat;
      merge_last <= read_last;
    end
  end

  assign fine_stage[0] = merge_chunk;
  for (genvar b = 0; b < 3; b++) begin : g_fine
    localparam int SHIFT = 8 << b;
    assign fine_stage[b+1] = merge_rotate[b] ? {fine_stage[b][255-SHIFT:0], fine_stage[b][255:256-SHIFT]} : fine_stage[b];
  end

  for (genvar j = 0; j < 32; j++) begin : g_byte
    assign merged[8*j +: 8] = merge_mask[j] ? fine_stage[3][8*j +: 8] : merge_page[8*j +: 8];
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      write_entry <= merge_entry;
      write_slot <= merge_slot;
      write_beat <= merge_beat;
      write_last <= merge_last;
    end
  end

  assign done_valid = write_valid && write_last;
  assign done_entry = write_entry;

  // BUFFER PORT
  assign buffer_ce = issue || write_valid;
  assign buffer_we = write_valid;
  assign buffer_slot = write_valid ? write_slot : current_slot;
  assign buffer_address = write_valid ? write_beat : current_beat;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset) !(issue && write_valid));
  assert property (@(posedge clk) disable iff (reset) !buffer_ce || !slot_swapping[buffer_slot]);

endmodule
