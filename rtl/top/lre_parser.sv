// Record framer: holds the two-beat window, finds each record and schedules its header and chunks.
module lre_parser
  import lre_frontend_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        read_valid,
  input  logic [1:0][511:0] read_data,
  output logic [1:0]        out_ready,
  input  logic              beat_taken,
  input  logic [3:0]        head_pop,
  input  logic [3:0][1:0]   chunk_pop,
  input  logic              transit_free,
  input  logic              drop_head,
  input  logic [1:0]        drop_head_lane,
  input  logic [1:0]        drop_chunk,
  input  logic [1:0][1:0]   drop_chunk_lane,
  output logic [1023:0]     window,
  output command_t          command,
  output logic              stuck       // only more of the log can move the parser on
);

  // READ DATA REGISTERS
  beat_meta_t [1:0]        read_meta;
  logic [1:0][511:0]       out_data;
  beat_meta_t [1:0]        out_meta;
  logic [1:0]              out_valid;
  logic                    take_parity;   // pair that holds the next beat of the log
  logic [3:0]              slice_parity;  // copies of take_parity, one per 128-bit slice of the beat

  logic                    in_valid;
  logic [511:0]            in_data;
  beat_meta_t              in_meta;
  logic                    take;

  for (genvar pair = 0; pair < 2; pair++) begin : g_out
    logic out_clk;

    lre_parser_meta u_meta (
      .beat(read_data[pair]),
      .meta(read_meta[pair])
    );

    lre_clock_gate u_gate (
      .clk      (clk),
      .enable   (read_valid[pair]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    logic [511:0] data_q;
    beat_meta_t   meta_q;

    always_ff @(posedge out_clk) begin
      data_q <= read_data[pair];
      meta_q <= read_meta[pair];
    end

    assign out_data[pair] = data_q;
    assign out_meta[pair] = meta_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[pair] <= 1'b0;
      end else if (read_valid[pair]) begin
        out_valid[pair] <= 1'b1;
      end else if (take && take_parity == pair) begin
        out_valid[pair] <= 1'b0;
      end
    end

    assign out_ready[pair] = ~out_valid[pair] | (take & (take_parity == pair));
  end

  // The pair select drives every bit of the beat, so each 128-bit slice has its own copy. A copy
  // toggles from its own output, which keeps synthesis from merging the copies.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign in_data[128*slice +: 128] = slice_parity[slice] ? out_data[1][128*slice +: 128] : out_data[0][128*slice +: 128];
    assign in_meta[2*slice +: 2] = slice_parity[slice] ? out_meta[1][2*slice +: 2] : out_meta[0][2*slice +: 2];
  end

  // The valid bit of the pair to be taken is kept as a register of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_parity <= 1'b0;
      slice_parity <= '0;
      in_valid <= 1'b0;
    end else begin
      if (take) begin
        take_parity <= ~take_parity;
        slice_parity <= ~slice_parity;
      end
      in_valid <= take ? read_valid[~take_parity] | out_valid[~take_parity] : read_valid[take_parity] | out_valid[take_parity];
    end
  end

  // WINDOW
  // The framer decides one cycle ahead of the datapath. The command it registers refers to the
  // window of the next cycle, and the shift that it decides is applied one cycle later still, so
  // the wide window registers are enabled from flip-flops only.
  logic [511:0]            first_data;
  logic [511:0]            second_data;
  beat_meta_t [1:0]        win_meta;
  beat_meta_t              first_meta;
  beat_meta_t              second_meta;
  logic [1:0]              win_valid;
  logic                    shift_q;

  logic [1:0]              valid_next;
  beat_meta_t [1:0]        meta_next;
  logic                    load_first;
  logic                    load_second;
  logic                    from_second;   // the first beat takes over the second
  logic                    first_clk;
  logic                    second_clk;

  // The next window's words come through two selects: the beat to be taken or the kept beat.
  // A second beat that is not valid in the next window may take either, since it is not stored
  // and no valid header or chunk is made from it.
  logic                    first_in;      // the first beat of the next window is the beat taken
  logic                    second_in;     // the second beat of the next window is the beat taken
  beat_meta_t              first_kept;

  assign from_second = shift_q & win_valid[1];
  assign load_first = shift_q | ~win_valid[0];
  assign load_second = from_second | (~shift_q & win_valid[0] & ~win_valid[1]);
  assign take = in_valid & (load_first | load_second);

  assign first_in = shift_q ? ~win_valid[1] : ~win_valid[0];
  assign second_in = shift_q | ~win_valid[1];
  assign first_kept = shift_q ? win_meta[1] : win_meta[0];
  assign meta_next[0] = first_in ? in_meta : first_kept;
  assign meta_next[1] = second_in ? in_meta : win_meta[1];
  assign valid_next[0] = ~first_in | in_valid;
  assign valid_next[1] = shift_q ? win_valid[1] & in_valid : win_valid[0] & (win_valid[1] | in_valid);

  lre_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (from_second | (load_first & in_valid)),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  lre_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (load_second & in_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= from_second ? second_data : in_data;
    first_meta <= meta_next[0];
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
    second_meta <= meta_next[1];
  end

  assign win_meta = {second_meta, first_meta};

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= '0;
    end else begin
      win_valid <= valid_next;
    end
  end

  assign window = {second_data, first_data};

  // CREDITS
  logic [3:0]              head_free;
  logic [1:0][3:0]         bank_free;
  logic                    transit_ok;
  logic [3:0]              head_take;
  logic [1:0][3:0]         bank_take;
  logic                    transit_take;

  logic [3:0][1:0]         head_give;
  logic [1:0][3:0][1:0]    bank_give;
  logic [1:0][3:0]         start_free;    // a record of this lane can start with chunk 0 in this slot

  for (genvar lane = 0; lane < 4; lane++) begin : g_give
    assign head_give[lane] = {1'b0, head_pop[lane]} + {1'b0, drop_head && drop_head_lane == 2'(lane)};
    assign bank_give[0][lane] = {1'b0, chunk_pop[lane][0]} + {1'b0, drop_chunk[0] && drop_chunk_lane[0] == 2'(lane)};
    assign bank_give[1][lane] = {1'b0, chunk_pop[lane][1]} + {1'b0, drop_chunk[1] && drop_chunk_lane[1] == 2'(lane)};
    assign start_free[0][lane] = head_free[lane] & transit_ok & bank_free[0][lane];
    assign start_free[1][lane] = head_free[lane] & transit_ok & bank_free[1][lane];
  end

  lre_credit #(.INITIAL(HEAD_DEPTH), .COUNT(4)) u_head (
    .clk      (clk),
    .reset    (reset),
    .take     (head_take),
    .give     (head_give),
    .available(head_free)
  );

  lre_credit #(.INITIAL(BANK_DEPTH), .COUNT(8)) u_bank (
    .clk      (clk),
    .reset    (reset),
    .take     (bank_take),
    .give     (bank_give),
    .available(bank_free)
  );

  lre_credit #(.INITIAL(TRANSIT_DEPTH)) u_transit (
    .clk      (clk),
    .reset    (reset),
    .take     (transit_take),
    .give     ({1'b0, transit_free} + {1'b0, drop_head}),
    .available(transit_ok)
  );

  // RECORD STARTS
  // Every word of the next window is tried as the first header word, so that only a select on
  // the cursor remains in the framing loop. The positions of chunks 1 and 2, the end of the delta
  // and their limit flags are also worked out for every word, ahead of that select.
  logic [7:0]              avail;         // beats of the log that have arrived, from the next window on
  logic [5:0]              avail_above;   // avail > k
  word_meta_t [15:0]       words;

  logic [15:0]             rs_first_in;
  logic [15:0]             rs_zero;
  logic [15:0]             rs_start_first;    // header and chunk 0 in slot 0
  logic [15:0]             rs_start_second;   // header and chunk 0 in slot 1
  logic [15:0]             rs_waiting;        // the record has not fully arrived
  logic [15:0][5:0]        rs_end;
  logic [15:0]             rs_end_far;        // the record ends past the first beat
  logic [15:0]             rs_more;           // chunks left after chunk 0
  logic [15:0]             rs_more_two;       // chunks left after chunks 0 and 1
  logic [15:0]             rs_chunk1_far;     // chunk 1 starts past the first beat
  logic [15:0]             rs_chunk2_far;     // chunk 2 starts past the first beat
  logic [15:0][7:0]        rs_chunk1_pos;
  logic [15:0][7:0]        rs_chunk2_pos;
  logic [15:0][8:0]        rs_delta_end;
  logic [15:0]             rs_pair;           // header, chunk 0 in slot 0 and chunk 1 in slot 1
  logic [15:0][4:0]        rs_end_below;      // the delta ends by byte 64 * (k + 1)
  logic [15:0][7:1]        rs_chunk1_above;   // chunk 1 starts at byte 32 * k or later
  logic [15:0]             rs_chunk1_even;    // chunk 1 starts on a multiple of 32 bytes

  assign words = {meta_next[1], meta_next[0]};

  for (genvar first = 0; first < 16; first++) begin : g_start
    assign rs_first_in[first] = valid_next[first / 8];
    assign rs_zero[first] = words[first].zero;

    // Positions wrap at 16 words like the cursor select. Words 14 and 15 never start a record.
    localparam int DATA_BYTE = 8 * ((first + 2) % 16);
    localparam int FIELDS = (first + 1) % 16;

    assign rs_chunk1_pos[first] = 8'(DATA_BYTE + 32) - {3'd0, words[FIELDS].rotation};
    assign rs_chunk2_pos[first] = rs_chunk1_pos[first] + 8'd32;
    assign rs_delta_end[first] = 9'(DATA_BYTE) + {1'b0, words[FIELDS].length_m1} + 9'd1;
    assign rs_chunk1_even[first] = words[FIELDS].rotation == 5'((DATA_BYTE + 32) % 32);

    for (genvar k = 1; k < 8; k++) begin : g_above
      localparam int MARGIN = DATA_BYTE + 32 - 32 * k;

      assign rs_chunk1_above[first][k] = MARGIN < 0 ? 1'b0 : MARGIN >= 31 ? 1'b1 : words[FIELDS].rotation <= 5'(MARGIN);
    end

    if (first < 15) begin : g_header
      localparam int SECOND = first + 1;
      localparam int SECOND_BEAT = SECOND / 8;
      logic       head_in;
      logic [4:0] span;
      logic [1:0] record_lane;
      logic       complete;
      logic       in_window;
      logic       c0_ready;
      logic       c1_ready;
      logic       can_start;
      logic       chunk1;      // chunk 1 beside chunk 0

      // The record ends in beat k of the window when span[k - SECOND_BEAT] is set.
      assign span = words[SECOND].span;
      assign record_lane = words[SECOND].lane;
      assign head_in = valid_next[first / 8] & valid_next[SECOND_BEAT];
      assign rs_end[first] = words[SECOND].record_end + 6'(8 * SECOND_BEAT);
      assign complete = |(span & avail_above[SECOND_BEAT +: 5]);
      assign in_window = SECOND_BEAT == 0 ? (span[0] & valid_next[0]) | (span[1] & valid_next[1]) : span[0] & valid_next[1];
      assign c0_ready = in_window | (first + 6 <= 8 ? valid_next[0] : first + 6 <= 16 ? valid_next[1] : 1'b0);
      assign c1_ready = in_window | (first + 10 <= 8 ? valid_next[0] : first + 10 <= 16 ? valid_next[1] : 1'b0);
      assign can_start = head_in & ~rs_zero[first] & complete & c0_ready;
      assign rs_start_first[first] = can_start & start_free[0][record_lane];
      assign rs_start_second[first] = can_start & start_free[1][record_lane];
      assign chunk1 = (words[SECOND].chunks != 4'd1) & c1_ready & bank_free[1][record_lane];
      assign rs_pair[first] = rs_start_first[first] & chunk1;
      assign rs_waiting[first] = head_in & ~complete;

      // Chunk 1 starts at byte CHUNK1 - rotation and chunk 2 32 bytes later.
      localparam int CHUNK1 = 8 * (first + 2) + 32;

      assign rs_end_far[first] = rs_end[first] >= 6'd8;
      assign rs_more[first] = words[SECOND].chunks != 4'd1;
      assign rs_more_two[first] = words[SECOND].chunks > 4'd2;
      assign rs_chunk1_far[first] = CHUNK1 < 64 ? 1'b0 : CHUNK1 - 64 >= 31 ? 1'b1 : words[SECOND].rotation <= 5'(CHUNK1 - 64);
      assign rs_chunk2_far[first] = CHUNK1 < 32 ? 1'b0 : CHUNK1 - 32 >= 31 ? 1'b1 : words[SECOND].rotation <= 5'(CHUNK1 - 32);

      // The last delta byte is in beat SECOND_BEAT + j of the window when span[j] is set.
      for (genvar k = 0; k < 5; k++) begin : g_below
        if (k < SECOND_BEAT) begin : g_none
          assign rs_end_below[first][k] = 1'b0;
        end else begin : g_some
          assign rs_end_below[first][k] = |span[k - SECOND_BEAT:0];
        end
      end
    end else begin : g_last
      assign rs_end[first] = '0;
      assign rs_end_far[first] = 1'b0;
      assign rs_more[first] = 1'b0;
      assign rs_more_two[first] = 1'b0;
      assign rs_chunk1_far[first] = 1'b0;
      assign rs_chunk2_far[first] = 1'b0;
      assign rs_start_first[first] = 1'b0;
      assign rs_start_second[first] = 1'b0;
      assign rs_pair[first] = 1'b0;
      assign rs_waiting[first] = 1'b0;
      assign rs_end_below[first] = '0;
    end
  end

  // FRAMER STATE
  // Positions are registered against the current window and moved to the next window here, where
  // the move is off the framing loop because it only feeds the cursor select. The active record's
  // tests against 32-byte and 64-byte limits come from flags registered beside its positions.
  logic [5:0]              cursor_q;
  logic [7:0]              active_pos_q;
  logic [8:0]              active_end_q;
  logic [5:0]              cursor;        // first word of the next record
  logic                    active;        // a record has chunks left to send
  logic [1:0]              active_lane;
  logic                    active_bank;   // bank of its next chunk
  logic [3:0]              active_left;
  logic [7:0]              active_pos;    // first byte of its next chunk
  logic [8:0]              active_end;    // byte after its delta

  assign cursor = shift_q ? cursor_q - 6'd8 : cursor_q;
  assign active_pos = shift_q ? active_pos_q - 8'd64 : active_pos_q;
  assign active_end = shift_q ? active_end_q - 9'd64 : active_end_q;

  logic [4:0]              end_below_q;       // active_end_q <= 64 * (k + 1)
  logic [7:1]              pos_above_q;       // active_pos_q >= 32 * k
  logic                    pos_even_q;        // active_pos_q is a multiple of 32
  logic [4:0]              end_below;         // active_end <= 64 * (k + 1)
  logic [7:0]              pos_above;         // active_pos >= 32 * k
  logic                    end_in_first;      // active_end <= 64
  logic                    end_in_second;     // active_end <= 128
  logic                    pos_in_first;      // active_pos <= 32
  logic                    pos_in_second;     // active_pos <= 96
  logic                    pos_zero;          // active_pos == 0
  logic                    pos_below_second;  // active_pos <= 64
  logic [8:0]              active_rest;

  // The flags only count while a record is active, and a shifted active record starts past the
  // first beat, so the move never wraps.
  assign end_below = shift_q ? {1'b1, end_below_q[4:1]} : end_below_q;
  assign pos_above = shift_q ? {2'b00, pos_above_q[7:3], 1'b1} : {pos_above_q, 1'b1};
  assign end_in_first = end_below[0];
  assign end_in_second = end_below[1];
  assign pos_in_first = ~pos_above[1] | (~pos_above[2] & pos_even_q);
  assign pos_in_second = ~pos_above[3] | (~pos_above[4] & pos_even_q);
  assign pos_zero = ~pos_above[1] & pos_even_q;
  assign pos_below_second = ~pos_above[2] | (~pos_above[3] & pos_even_q);
  assign active_rest = active_end - {1'b0, active_pos};

  logic                    cursor_in;
  logic [3:0]              at;
  logic                    r_first_in;
  logic                    r_zero;
  logic                    r_waiting;
  logic                    r_start_first;
  logic                    r_start_second;
  logic [5:0]              r_end;
  logic [1:0]              r_lane;
  logic [3:0]              r_chunks;
  logic [7:0]              r_chunk1_pos;
  logic [7:0]              r_chunk2_pos;
  logic [8:0]              r_delta_end;
  logic                    r_pair;
  logic [4:0]              r_end_below;
  logic [7:1]              r_chunk1_above;
  logic                    r_chunk1_even;
  logic [4:0]              r_rotation;
  logic [4:0]              r_length_m1;   // low bits, enough for the chunk lengths

  assign cursor_in = cursor[5:4] == 2'd0;
  assign at = cursor[3:0];
  assign r_first_in = cursor_in & rs_first_in[at];
  assign r_zero = rs_zero[at];
  assign r_waiting = rs_waiting[at];
  assign r_start_first = cursor_in & rs_start_first[at];
  assign r_start_second = cursor_in & rs_start_second[at];
  assign r_end = rs_end[at];
  assign r_lane = words[at + 4'd1].lane;
  assign r_chunks = words[at + 4'd1].chunks;
  assign r_chunk1_pos = rs_chunk1_pos[at];
  assign r_chunk2_pos = rs_chunk2_pos[at];
  assign r_delta_end = rs_delta_end[at];
  assign r_pair = cursor_in & rs_pair[at];
  assign r_end_below = rs_end_below[at];
  assign r_chunk1_above = rs_chunk1_above[at];
  assign r_chunk1_even = rs_chunk1_even[at];
  assign r_rotation = words[at + 4'd1].rotation;
  assign r_length_m1 = words[at + 4'd1].length_m1[4:0];

  // SCHEDULE
  // Slot 0 carries the chunks of bank 0 and slot 1 those of bank 1. A record's chunks alternate
  // banks from the bank of chunk 0, so a header is followed by chunk 0 in slot 0 with chunk 1
  // beside it, or, when the previous record ends in slot 0, by chunk 0 in slot 1.
  logic                    end_in;         // the active record's delta is all in the next window
  logic                    first_ready;
  logic                    second_ready;
  logic                    emit_first;
  logic                    emit_second;
  logic                    start_first;
  logic                    start_second;
  logic                    chunk1_second;
  logic                    pad;
  logic [1:0]              sent;
  logic [6:0]              data_byte;      // first delta byte of the record at the cursor
  logic [5:0]              first_len;
  logic [5:0]              second_len;

  // Tests against the window limits (64 or 128 bytes) only, to keep adders out of the loop
  assign end_in = (valid_next[0] & end_in_first) | (valid_next[1] & end_in_second);
  assign first_ready = end_in | (valid_next[0] & pos_in_first) | (valid_next[1] & pos_in_second);
  assign second_ready = end_in | (valid_next[0] & pos_zero) | (valid_next[1] & pos_below_second);

  always_comb begin
    emit_first = 1'b0;
    emit_second = 1'b0;
    if (active && !active_bank) begin
      emit_first = first_ready & bank_free[0][active_lane];
      emit_second = emit_first & (active_left != 4'd1) & second_ready & bank_free[1][active_lane];
    end else if (active) begin
      emit_second = first_ready & bank_free[1][active_lane];
    end
  end

  assign start_first = ~active & r_start_first;
  assign start_second = active & ~active_bank & emit_first & (active_left == 4'd1) & r_start_second;
  assign chunk1_second = ~active & r_pair;
  assign pad = r_first_in & r_zero;
  assign sent = {1'b0, emit_first} + {1'b0, emit_second};

  assign data_byte = {at + 4'd2, 3'b000};
  assign first_len = active_rest >= 9'd32 ? 6'd32 : 6'(active_rest);
  assign second_len = active_rest >= 9'd64 ? 6'd32 : 6'(active_rest - 9'd32);

  // NEXT STATE
  // The new record's values are selected last, since the start decision is the latest signal.
  logic [5:0]              next_cursor;
  logic                    next_active;
  logic [1:0]              next_lane;
  logic                    next_bank;
  logic [3:0]              next_left;
  logic [7:0]              next_pos;
  logic [8:0]              next_end;
  logic                    shift_next;
  command_t                command_next;
  command_t                command_q;      // lengths of a new record's chunks are filled in later
  logic                    start;
  logic                    active_done;    // the active record sends its last chunk
  logic                    active_past;    // the active record's next chunk is past the first beat
  logic [7:0]              pos_sent;
  logic [7:1]              above_sent;
  logic [4:0]              next_end_below;
  logic [7:1]              next_pos_above;
  logic                    next_pos_even;
  logic [3:0]              left_one;       // chunks of the new record after chunk 0
  logic [3:0]              left_two;       // chunks of the new record after chunks 0 and 1
  logic [5:0]              cursor_kept;
  logic                    shift_one;
  logic                    shift_two;
  logic                    shift_kept;

  assign start = start_first | start_second;

  always_comb begin
    case (sent)
      2'd0: begin
        active_done = active_left == 4'd0;
        active_past = pos_above[2];
        pos_sent = active_pos;
        above_sent = pos_above[7:1];
      end
      2'd1: begin
        active_done = active_left == 4'd1;
        active_past = pos_above[1];
        pos_sent = active_pos + 8'd32;
        above_sent = pos_above[6:0];
      end
      default: begin
        active_done = active_left == 4'd2;
        active_past = 1'b1;
        pos_sent = active_pos + 8'd64;
        above_sent = {pos_above[5:0], 1'b1};
      end
    endcase
  end

  assign left_one = r_chunks - 4'd1;
  assign left_two = r_chunks - 4'd2;
  assign cursor_kept = pad ? {cursor[5:3] + 3'd1, 3'b000} : cursor;

  assign next_cursor = start ? r_end : cursor_kept;
  assign next_active = chunk1_second ? left_two != 4'd0 : start ? left_one != 4'd0 : active & ~active_done;
  assign next_lane = start ? r_lane : active_lane;
  assign next_bank = chunk1_second ? 1'b0 : start ? start_first : active_bank ^ sent[0];
  assign next_left = chunk1_second ? left_two : start ? left_one : active_left - {2'd0, sent};
  assign next_pos = chunk1_second ? r_chunk2_pos : start ? r_chunk1_pos : pos_sent;
  assign next_end = start ? r_delta_end : active_end;
  assign next_end_below = start ? r_end_below : end_below;
  assign next_pos_above = chunk1_second ? {r_chunk1_above[6:1], 1'b1} : start ? r_chunk1_above : above_sent;
  assign next_pos_even = start ? r_chunk1_even : pos_even_q;

  // The first beat is done once the cursor and the active record's next chunk are past it.
  assign shift_one = valid_next[0] & rs_end_far[at] & (~rs_more[at] | rs_chunk1_far[at]);
  assign shift_two = valid_next[0] & rs_end_far[at] & (~rs_more_two[at] | rs_chunk2_far[at]);
  assign shift_kept = valid_next[0] & (pad | (cursor >= 6'd8)) & (~active | active_done | active_past);
  assign shift_next = chunk1_second ? shift_two : start ? shift_one : shift_kept;

  always_comb begin
    command_next.head_valid = start_first | start_second;
    command_next.head_word = 15'(1) << at;
    command_next.head_chunks = r_chunks;
    command_next.head_bank = start_second;

    command_next.slot[0].valid = emit_first | start_first;
    command_next.slot[0].fresh = start_first;
    command_next.slot[0].lane = emit_first ? active_lane : r_lane;
    command_next.slot[0].position = emit_first ? active_pos[6:0] : data_byte;
    command_next.slot[0].length = first_len;

    command_next.slot[1].valid = emit_second | start_second | chunk1_second;
    command_next.slot[1].fresh = ~emit_second;
    command_next.slot[1].lane = emit_second ? active_lane : r_lane;
    command_next.slot[1].length = emit_first ? second_len : first_len;
    if (emit_second) begin
      command_next.slot[1].position = emit_first ? active_pos[6:0] + 7'd32 : active_pos[6:0];
    end else if (start_second) begin
      command_next.slot[1].position = data_byte;
    end else begin
      command_next.slot[1].position = r_chunk1_pos[6:0];
    end
  end

  // Credits are spent when the words are scheduled. The check stage returns those of dropped records.
  // A chunk of the active record and a new record never meet in one slot, so each take is the sum
  // of the two cases.
  assign transit_take = command_next.head_valid;
  for (genvar lane = 0; lane < 4; lane++) begin : g_take
    assign head_take[lane] = command_next.head_valid && r_lane == lane;
    assign bank_take[0][lane] = (emit_first && active_lane == lane) || (start_first && r_lane == lane);
    assign bank_take[1][lane] = (emit_second && active_lane == lane) || ((start_second || chunk1_second) && r_lane == lane);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_q <= '0;
      active <= 1'b0;
      shift_q <= 1'b0;
      command_q.head_valid <= 1'b0;
      command_q.slot[0].valid <= 1'b0;
      command_q.slot[1].valid <= 1'b0;
    end else begin
      cursor_q <= next_cursor;
      active <= next_active;
      shift_q <= shift_next;
      command_q.head_valid <= command_next.head_valid;
      command_q.slot[0].valid <= command_next.slot[0].valid;
      command_q.slot[1].valid <= command_next.slot[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    active_lane <= next_lane;
    active_bank <= next_bank;
    active_left <= next_left;
    active_pos_q <= next_pos;
    active_end_q <= next_end;
    end_below_q <= next_end_below;
    pos_above_q <= next_pos_above;
    pos_even_q <= next_pos_even;
    command_q.head_word <= command_next.head_word;
    command_q.head_chunks <= command_next.head_chunks;
    command_q.head_bank <= command_next.head_bank;
    command_q.slot[0].fresh <= command_next.slot[0].fresh;
    command_q.slot[0].lane <= command_next.slot[0].lane;
    command_q.slot[0].position <= command_next.slot[0].position;
    command_q.slot[0].length <= command_next.slot[0].length;
    command_q.slot[1].fresh <= command_next.slot[1].fresh;
    command_q.slot[1].lane <= command_next.slot[1].lane;
    command_q.slot[1].position <= command_next.slot[1].position;
    command_q.slot[1].length <= command_next.slot[1].length;
  end

  // COMMAND LENGTHS
  // The lengths of a new record's chunks 0 and 1 depend on its rotation, length and chunk count
  // only, so they are worked out after the command register, off the framing loop. Chunk 0 of a
  // new record is in slot 0, or in slot 1 when the header takes bank 1, and chunk 1 is in slot 1.
  logic [4:0]              fresh_rotation;
  logic [4:0]              fresh_length_m1;
  logic [5:0]              chunk0_len;
  logic [4:0]              chunk1_low;    // length of chunk 1 mod 32
  logic [5:0]              chunk1_len;

  always_ff @(posedge clk) begin
    fresh_rotation <= r_rotation;
    fresh_length_m1 <= r_length_m1;
  end

  assign chunk0_len = command_q.head_chunks != 4'd1 ? 6'd32 - {1'b0, fresh_rotation} : {1'b0, fresh_length_m1} + 6'd1;
  assign chunk1_low = fresh_length_m1 + fresh_rotation + 5'd1;
  assign chunk1_len = command_q.head_chunks > 4'd2 || chunk1_low == 5'd0 ? 6'd32 : {1'b0, chunk1_low};

  always_comb begin
    command = command_q;
    if (command_q.slot[0].fresh) begin
      command.slot[0].length = chunk0_len;
    end
    if (command_q.slot[1].fresh) begin
      command.slot[1].length = command_q.head_bank ? chunk0_len : chunk1_len;
    end
  end

  // ARRIVED BEATS
  // The count is kept against the current window and moved to the next window with the
  // registered shift, so that it does not wait for the framing decision. Its low range is also
  // kept as a thermometer code, which a beat taken or a shift only moves by one place.
  logic [7:0]              arrived;         // beats that have arrived, from the current window on
  logic [6:0]              arrived_above;   // arrived > k
  logic                    arrived_up;
  logic                    arrived_down;

  assign avail = arrived - {7'd0, shift_q};
  for (genvar k = 0; k < 6; k++) begin : g_above
    assign avail_above[k] = shift_q ? arrived_above[k + 1] : arrived_above[k];
  end

  assign arrived_up = beat_taken & ~shift_q;
  assign arrived_down = shift_q & ~beat_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= '0;
      arrived_above <= '0;
    end else begin
      arrived <= avail + {7'd0, beat_taken};
      if (arrived_up) begin
        arrived_above <= {arrived_above[5:0], 1'b1};
      end else if (arrived_down) begin
        arrived_above <= {arrived > 8'd7, arrived_above[6:1]};
      end
    end
  end

  // A record that has not fully arrived holds the parser without being taken. A pending shift
  // of a consumed beat is left out, since it changes nothing that a flush records.
  assign stuck = ~active & ~command.head_valid & ~command.slot[0].valid & ~command.slot[1].valid
               & ({5'd0, cursor[5:3]} >= avail
                  | (r_first_in & ~r_zero & ({5'd0, 3'((cursor + 6'd1) >> 3)} >= avail | r_waiting)));

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid[take_parity] && take))
        else $error("read data landed on a beat being taken");
      assert (in_valid == out_valid[take_parity] && slice_parity == {4{take_parity}})
        else $error("pair select copies disagree");
      assert (!shift_q || win_valid[0])
        else $error("window shifted without a first beat");
      assert (win_valid[0] || !win_valid[1])
        else $error("window second beat without a first");
      assert (!active || (end_in_first == (active_end <= 9'd64) && end_in_second == (active_end <= 9'd128)))
        else $error("end flags disagree with the active record's end");
      assert (!active || (pos_in_first == (active_pos <= 8'd32) && pos_zero == (active_pos == 8'd0) && pos_above[2] == (active_pos >= 8'd64)))
        else $error("position flags disagree with the active record's position");
    end
  end

endmodule
