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

  assign in_valid = out_valid[take_parity];
  assign in_data = out_data[take_parity];
  assign in_meta = out_meta[take_parity];

  always_ff @(posedge clk) begin
    if (reset) begin
      take_parity <= 1'b0;
    end else if (take) begin
      take_parity <= ~take_parity;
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

  always_comb begin
    from_second = shift_q & win_valid[1];
    load_first = shift_q | ~win_valid[0];
    load_second = from_second | (~shift_q & win_valid[0] & ~win_valid[1]);
    take = in_valid & (load_first | load_second);

    valid_next = win_valid;
    meta_next = win_meta;
    if (from_second) begin
      valid_next = {in_valid, 1'b1};
      meta_next = {in_meta, win_meta[1]};
    end else if (load_first) begin
      valid_next = {1'b0, in_valid};
      meta_next[0] = in_meta;
    end else if (load_second) begin
      valid_next[1] = in_valid;
      meta_next[1] = in_meta;
    end
  end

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

  for (genvar lane = 0; lane < 4; lane++) begin : g_give
    assign head_give[lane] = {1'b0, head_pop[lane]} + {1'b0, drop_head && drop_head_lane == 2'(lane)};
    assign bank_give[0][lane] = {1'b0, chunk_pop[lane][0]} + {1'b0, drop_chunk[0] && drop_chunk_lane[0] == 2'(lane)};
    assign bank_give[1][lane] = {1'b0, chunk_pop[lane][1]} + {1'b0, drop_chunk[1] && drop_chunk_lane[1] == 2'(lane)};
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
  // the cursor remains in the framing loop.
  logic [7:0]              avail;         // beats of the log that have arrived, from the next window on
  logic [5:0]              avail_above;   // avail > k
  word_meta_t [15:0]       words;

  logic [15:0]             rs_first_in;
  logic [15:0]             rs_zero;
  logic [15:0]             rs_start_first;    // header and chunk 0 in slot 0
  logic [15:0]             rs_start_second;   // header and chunk 0 in slot 1
  logic [15:0]             rs_chunk1;         // chunk 1 beside chunk 0
  logic [15:0]             rs_waiting;        // the record has not fully arrived
  logic [15:0][5:0]        rs_end;
  logic [15:0]             rs_end_far;        // the record ends past the first beat
  logic [15:0]             rs_more;           // chunks left after chunk 0
  logic [15:0]             rs_more_two;       // chunks left after chunks 0 and 1
  logic [15:0]             rs_chunk1_far;     // chunk 1 starts past the first beat
  logic [15:0]             rs_chunk2_far;     // chunk 2 starts past the first beat

  assign words = {meta_next[1], meta_next[0]};

  for (genvar first = 0; first < 16; first++) begin : g_start
    assign rs_first_in[first] = valid_next[first / 8];
    assign rs_zero[first] = words[first].zero;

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

      // The record ends in beat k of the window when span[k - SECOND_BEAT] is set.
      assign span = words[SECOND].span;
      assign record_lane = words[SECOND].lane;
      assign head_in = valid_next[first / 8] & valid_next[SECOND_BEAT];
      assign rs_end[first] = words[SECOND].record_end + 6'(8 * SECOND_BEAT);
      assign complete = |(span & avail_above[SECOND_BEAT +: 5]);
      assign in_window = SECOND_BEAT == 0 ? (span[0] & valid_next[0]) | (span[1] & valid_next[1]) : span[0] & valid_next[1];
      assign c0_ready = in_window | (first + 6 <= 8 ? valid_next[0] : first + 6 <= 16 ? valid_next[1] : 1'b0);
      assign c1_ready = in_window | (first + 10 <= 8 ? valid_next[0] : first + 10 <= 16 ? valid_next[1] : 1'b0);
      assign can_start = head_in & ~rs_zero[first] & complete & c0_ready & head_free[record_lane] & transit_ok;
      assign rs_start_first[first] = can_start & bank_free[0][record_lane];
      assign rs_start_second[first] = can_start & bank_free[1][record_lane];
      assign rs_chunk1[first] = (words[SECOND].chunks != 4'd1) & c1_ready & bank_free[1][record_lane];
      assign rs_waiting[first] = head_in & ~complete;

      // Chunk 1 starts at byte CHUNK1 - rotation and chunk 2 32 bytes later.
      localparam int CHUNK1 = 8 * (first + 2) + 32;

      assign rs_end_far[first] = rs_end[first] >= 6'd8;
      assign rs_more[first] = words[SECOND].chunks != 4'd1;
      assign rs_more_two[first] = words[SECOND].chunks > 4'd2;
      assign rs_chunk1_far[first] = CHUNK1 < 64 ? 1'b0 : CHUNK1 - 64 >= 31 ? 1'b1 : words[SECOND].rotation <= 5'(CHUNK1 - 64);
      assign rs_chunk2_far[first] = CHUNK1 < 32 ? 1'b0 : CHUNK1 - 32 >= 31 ? 1'b1 : words[SECOND].rotation <= 5'(CHUNK1 - 32);
    end else begin : g_last
      assign rs_end[first] = '0;
      assign rs_end_far[first] = 1'b0;
      assign rs_more[first] = 1'b0;
      assign rs_more_two[first] = 1'b0;
      assign rs_chunk1_far[first] = 1'b0;
      assign rs_chunk2_far[first] = 1'b0;
      assign rs_start_first[first] = 1'b0;
      assign rs_start_second[first] = 1'b0;
      assign rs_chunk1[first] = 1'b0;
      assign rs_waiting[first] = 1'b0;
    end
  end

  // FRAMER STATE
  // Positions are registered against the current window and moved to the next window here, where
  // the move is off the framing loop because it only feeds the cursor select.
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

  logic                    cursor_in;
  logic [3:0]              at;
  logic                    r_first_in;
  logic                    r_zero;
  logic                    r_waiting;
  logic                    r_start_first;
  logic                    r_start_second;
  logic                    r_chunk1;
  logic [5:0]              r_end;
  logic [7:0]              r_length_m1;
  logic [4:0]              r_rotation;
  logic [1:0]              r_lane;
  logic [3:0]              r_chunks;

  assign cursor_in = cursor[5:4] == 2'd0;
  assign at = cursor[3:0];
  assign r_first_in = cursor_in & rs_first_in[at];
  assign r_zero = rs_zero[at];
  assign r_waiting = rs_waiting[at];
  assign r_start_first = cursor_in & rs_start_first[at];
  assign r_start_second = cursor_in & rs_start_second[at];
  assign r_chunk1 = rs_chunk1[at];
  assign r_end = rs_end[at];
  assign r_length_m1 = words[at + 4'd1].length_m1;
  assign r_rotation = words[at + 4'd1].rotation;
  assign r_lane = words[at + 4'd1].lane;
  assign r_chunks = words[at + 4'd1].chunks;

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
  logic [7:0]              data_byte;      // first delta byte of the record at the cursor
  logic [7:0]              chunk1_pos;
  logic [8:0]              delta_end;
  logic [5:0]              chunk0_len;
  logic [5:0]              chunk1_len;
  logic [8:0]              active_rest;
  logic [5:0]              first_len;
  logic [5:0]              second_len;

  // Tests against the window limits (64 or 128 bytes) only, to keep adders out of the loop
  assign end_in = (valid_next[0] & (active_end <= 9'd64)) | (valid_next[1] & (active_end <= 9'd128));
  assign first_ready = end_in | (valid_next[0] & (active_pos <= 8'd32)) | (valid_next[1] & (active_pos <= 8'd96));
  assign second_ready = end_in | (valid_next[0] & (active_pos == 8'd0)) | (valid_next[1] & (active_pos <= 8'd64));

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
  assign chunk1_second = start_first & r_chunk1;
  assign pad = r_first_in & r_zero;
  assign sent = {1'b0, emit_first} + {1'b0, emit_second};

  assign data_byte = {1'b0, at + 4'd2, 3'b000};
  assign chunk1_pos = data_byte + 8'd32 - {3'd0, r_rotation};
  assign delta_end = {1'b0, data_byte} + {1'b0, r_length_m1} + 9'd1;
  assign chunk0_len = (6'd32 - {1'b0, r_rotation}) < ({1'b0, r_length_m1[4:0]} + 6'd1) || r_length_m1[7:5] != 3'd0
                    ? 6'd32 - {1'b0, r_rotation}
                    : {1'b0, r_length_m1[4:0]} + 6'd1;
  assign chunk1_len = delta_end - {1'b0, chunk1_pos} >= 9'd32 ? 6'd32 : 6'(delta_end - {1'b0, chunk1_pos});
  assign active_rest = active_end - {1'b0, active_pos};
  assign first_len = active_rest >= 9'd32 ? 6'd32 : 6'(active_rest);
  assign second_len = active_rest >= 9'd64 ? 6'd32 : 6'(active_rest - 9'd32);

  // NEXT STATE
  logic [5:0]              next_cursor;
  logic                    next_active;
  logic [1:0]              next_lane;
  logic                    next_bank;
  logic [3:0]              next_left;
  logic [7:0]              next_pos;
  logic [8:0]              next_end;
  logic                    shift_next;
  command_t                command_next;

  always_comb begin
    next_cursor = cursor;
    next_active = active;
    next_lane = active_lane;
    next_bank = active_bank ^ sent[0];
    next_left = active_left - {2'd0, sent};
    next_pos = active_pos + {1'b0, sent, 5'd0};
    next_end = active_end;

    if (start_first || start_second) begin
      next_cursor = r_end;
      next_active = r_chunks != (chunk1_second ? 4'd2 : 4'd1);
      next_lane = r_lane;
      next_bank = start_first & ~chunk1_second;
      next_left = r_chunks - (chunk1_second ? 4'd2 : 4'd1);
      next_pos = chunk1_second ? chunk1_pos + 8'd32 : chunk1_pos;
      next_end = delta_end;
    end else begin
      if (active) begin
        next_active = active_left != {2'd0, sent};
      end
      if (pad) begin
        next_cursor = {cursor[5:3] + 3'd1, 3'b000};
      end
    end
  end

  // The first beat is done once the cursor and the active record's next chunk are past it.
  always_comb begin
    if (start_first || start_second) begin
      shift_next = rs_end_far[at] & (chunk1_second ? ~rs_more_two[at] | rs_chunk2_far[at] : ~rs_more[at] | rs_chunk1_far[at]);
    end else if (active) begin
      shift_next = (pad | (cursor >= 6'd8)) & ((active_left == {2'd0, sent}) | (active_pos >= 8'd64 - {1'b0, sent, 5'd0}));
    end else begin
      shift_next = pad | (cursor >= 6'd8);
    end
    shift_next = shift_next & valid_next[0];
  end

  always_comb begin
    command_next.head_valid = start_first | start_second;
    command_next.head_word = 15'(1) << at;
    command_next.head_chunks = r_chunks;
    command_next.head_bank = start_second;

    command_next.slot[0].valid = emit_first | start_first;
    command_next.slot[0].fresh = start_first;
    command_next.slot[0].lane = emit_first ? active_lane : r_lane;
    command_next.slot[0].position = emit_first ? active_pos[6:0] : data_byte[6:0];
    command_next.slot[0].length = emit_first ? first_len : chunk0_len;

    command_next.slot[1].valid = emit_second | start_second | chunk1_second;
    command_next.slot[1].fresh = ~emit_second;
    command_next.slot[1].lane = emit_second ? active_lane : r_lane;
    if (emit_second) begin
      command_next.slot[1].position = emit_first ? active_pos[6:0] + 7'd32 : active_pos[6:0];
      command_next.slot[1].length = emit_first ? second_len : first_len;
    end else if (start_second) begin
      command_next.slot[1].position = data_byte[6:0];
      command_next.slot[1].length = chunk0_len;
    end else begin
      command_next.slot[1].position = chunk1_pos[6:0];
      command_next.slot[1].length = chunk1_len;
    end
  end

  // Credits are spent when the words are scheduled. The check stage returns those of dropped records.
  assign transit_take = command_next.head_valid;
  for (genvar lane = 0; lane < 4; lane++) begin : g_take
    assign head_take[lane] = command_next.head_valid && r_lane == lane;
    assign bank_take[0][lane] = command_next.slot[0].valid && command_next.slot[0].lane == lane;
    assign bank_take[1][lane] = command_next.slot[1].valid && command_next.slot[1].lane == lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_q <= '0;
      active <= 1'b0;
      shift_q <= 1'b0;
      command.head_valid <= 1'b0;
      command.slot[0].valid <= 1'b0;
      command.slot[1].valid <= 1'b0;
    end else begin
      cursor_q <= next_cursor;
      active <= next_active;
      shift_q <= shift_next;
      command.head_valid <= command_next.head_valid;
      command.slot[0].valid <= command_next.slot[0].valid;
      command.slot[1].valid <= command_next.slot[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    active_lane <= next_lane;
    active_bank <= next_bank;
    active_left <= next_left;
    active_pos_q <= next_pos;
    active_end_q <= next_end;
    command.head_word <= command_next.head_word;
    command.head_chunks <= command_next.head_chunks;
    command.head_bank <= command_next.head_bank;
    command.slot[0].fresh <= command_next.slot[0].fresh;
    command.slot[0].lane <= command_next.slot[0].lane;
    command.slot[0].position <= command_next.slot[0].position;
    command.slot[0].length <= command_next.slot[0].length;
    command.slot[1].fresh <= command_next.slot[1].fresh;
    command.slot[1].lane <= command_next.slot[1].lane;
    command.slot[1].position <= command_next.slot[1].position;
    command.slot[1].length <= command_next.slot[1].length;
  end

  // ARRIVED BEATS
  logic [7:0]              avail_plus;
  logic [7:0]              avail_less;

  assign avail_plus = avail + {7'd0, beat_taken};
  assign avail_less = avail_plus - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      avail <= '0;
      avail_above <= '0;
    end else begin
      avail <= shift_next ? avail_less : avail_plus;
      for (int k = 0; k < 6; k++) begin
        avail_above[k] <= shift_next ? avail_less > 8'(k) : avail_plus > 8'(k);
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
      assert (!shift_q || win_valid[0])
        else $error("window shifted without a first beat");
      assert (win_valid[0] || !win_valid[1])
        else $error("window second beat without a first");
    end
  end

endmodule
