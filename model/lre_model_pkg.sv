`timescale 1ns/1ps

package lre_model_pkg;

  localparam int PAGE_BYTES = 8192;
  localparam int BEAT_BYTES = 32;
  localparam int PAGE_BEATS = 256;
  localparam int LOG_BEAT_BYTES = 64;

  // VERDICTS
  typedef enum int {
    ACCEPTED,
    BAD_OFFSET,   // offset below 8
    BAD_END,      // offset + length past the page
    BAD_TYPE,
    BAD_LSN       // not above the last accepted LSN
  } verdict_e;

  // HASH AND LAYOUT
  function automatic int unsigned page_lane(bit [31:0] page);
    return int'(page[1:0]);
  endfunction

  function automatic int unsigned page_index(bit [31:0] page);
    bit [7:0] index;
    index = page[9:2] ^ page[17:10] ^ page[25:18] ^ {2'b00, page[31:26]};
    return int'(index);
  endfunction

  function automatic int unsigned chunk_count(int unsigned offset, int unsigned length);
    return ((offset % 32) + length + 31) / 32;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // RECORD
  class lre_record;
    bit        pad;        // a zero word that closes the beat, not a record
    bit [63:0] lsn;
    bit [31:0] page;
    bit [12:0] offset;
    int unsigned length;   // 1 to 256
    bit [2:0]  kind;
    bit [7:0]  reserved;
    bit [7:0]  data [256];

    function new();
      pad = 0;
      lsn = 0;
      page = 0;
      offset = 0;
      length = 1;
      kind = 3'd1;
      reserved = 0;
      foreach (data[i]) data[i] = 8'h00;
    endfunction

    function bit [127:0] header();
      bit [127:0] word;
      word = '0;
      word[63:0] = lsn;
      word[95:64] = page;
      word[108:96] = offset;
      word[116:109] = 8'(length - 1);
      word[119:117] = kind;
      word[127:120] = reserved;
      return word;
    endfunction

    // bytes the record takes in the log, padding included
    function int unsigned log_bytes();
      return 16 + ((length + 7) / 8) * 8;
    endfunction
  endclass

  // MODEL
  class lre_model;
    bit [63:0] seed;
    bit [63:0] start_lsn [bit [31:0]];   // page LSN in DRAM at power-on
    logic [255:0] image [bit [39:0]];   // expected page beats by {page, beat}; absent means untouched
    bit known_page [bit [31:0]];

    // parser state, cleared by every core reset
    bit [7:0] stream [$];
    longint unsigned stream_position;    // log offset of stream[0]
    bit [63:0] last_lsn;

    // counts since the last core reset
    int unsigned accepted;
    int unsigned malformed;
    int unsigned applied;
    int unsigned skipped;
    int unsigned bad_count [verdict_e];

    // accepted records whose page has not been read since the last core reset
    bit [31:0] unfetched [bit [63:0]];
    bit fetched [bit [31:0]];
    bit taken_lsn [bit [63:0]];
    bit [63:0] max_lsn;                  // over all epochs

    lre_record parsed [$];               // records completed by the last push

    function new(bit [63:0] seed_value);
      seed = seed_value;
      max_lsn = 0;
      core_reset();
    endfunction

    // INITIAL DRAM CONTENT
    function void add_page(bit [31:0] page, bit [63:0] lsn);
      known_page[page] = 1'b1;
      start_lsn[page] = lsn;
    endfunction

    function logic [255:0] initial_beat(bit [31:0] page, int unsigned beat);
      logic [255:0] value;
      for (int word = 0; word < 4; word++)
        value[64*word +: 64] = mix64(seed ^ {page, 24'(beat), 8'(word)});
      if (beat == 0)
        value[63:0] = start_lsn.exists(page) ? start_lsn[page] : 64'd0;
      return value;
    endfunction

    function logic [255:0] expected_beat(bit [31:0] page, int unsigned beat);
      bit [39:0] key;
      key = {page, 8'(beat)};
      if (image.exists(key))
        return image[key];
      return initial_beat(page, beat);
    endfunction

    function bit [63:0] page_lsn(bit [31:0] page);
      logic [255:0] beat;
      beat = expected_beat(page, 0);
      return beat[63:0];
    endfunction

    // Back to the power-on images, as when the host restores its pages.
    function void restore();
      image.delete();
    endfunction

    // EPOCHS
    function void core_reset();
      stream.delete();
      stream_position = 0;
      last_lsn = 0;
      accepted = 0;
      malformed = 0;
      applied = 0;
      skipped = 0;
      bad_count.delete();
      unfetched.delete();
      fetched.delete();
      taken_lsn.delete();
      parsed.delete();
    endfunction

    // The watermark may not pass a record whose page has not come in from DRAM.
    function void page_fetched(bit [31:0] page);
      bit [63:0] lsn;
      bit [63:0] gone [$];
      fetched[page] = 1'b1;
      if (unfetched.first(lsn))
        do
          if (unfetched[lsn] == page)
            gone.push_back(lsn);
        while (unfetched.next(lsn));
      foreach (gone[i]) unfetched.delete(gone[i]);
    endfunction

    function bit [63:0] wmark_ceiling();
      bit [63:0] lsn;
      if (unfetched.first(lsn))
        return lsn;
      return 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    // PARSER
    function verdict_e judge(lre_record record);
      if (record.offset < 8)
        return BAD_OFFSET;
      if (int'(record.offset) + int'(record.length) > PAGE_BYTES)
        return BAD_END;
      if (record.kind != 3'd1)
        return BAD_TYPE;
      if (record.lsn <= last_lsn)
        return BAD_LSN;
      return ACCEPTED;
    endfunction

    // Feed one accepted log beat; records it completes land in parsed.
    function void push_beat(logic [511:0] beat);
      parsed.delete();
      for (int i = 0; i < LOG_BEAT_BYTES; i++)
        stream.push_back(beat[8*i +: 8]);
      forever begin
        bit [127:0] head;
        lre_record record;
        int unsigned total;
        bit zero;

        if (stream.size() < 8)
          break;
        zero = 1'b1;
        for (int i = 0; i < 8; i++)
          if (stream[i] != 8'h00) zero = 1'b0;

        // zero word closes the beat
        if (zero) begin
          total = LOG_BEAT_BYTES - int'(stream_position % LOG_BEAT_BYTES);
          repeat (total) void'(stream.pop_front());
          stream_position += total;
          continue;
        end

        if (stream.size() < 16)
          break;
        for (int i = 0; i < 16; i++)
          head[8*i +: 8] = stream[i];
        record = new();
        record.lsn = head[63:0];
        record.page = head[95:64];
        record.offset = head[108:96];
        record.length = int'(head[116:109]) + 1;
        record.kind = head[119:117];
        record.reserved = head[127:120];
        total = record.log_bytes();
        if (stream.size() < total)
          break;
        for (int i = 0; i < record.length; i++)
          record.data[i] = stream[16 + i];
        repeat (total) void'(stream.pop_front());
        stream_position += total;
        take(record);
        parsed.push_back(record);
      end
    endfunction

    function void take(lre_record record);
      verdict_e verdict;
      verdict = judge(record);
      if (verdict != ACCEPTED) begin
        malformed++;
        if (bad_count.exists(verdict))
          bad_count[verdict]++;
        else
          bad_count[verdict] = 1;
        return;
      end
      last_lsn = record.lsn;
      accepted++;
      if (record.lsn > max_lsn)
        max_lsn = record.lsn;
      taken_lsn[record.lsn] = 1'b1;
      if (!fetched.exists(record.page))
        unfetched[record.lsn] = record.page;
      apply(record);
    endfunction

    // APPLY
    function void apply(lre_record record);
      bit [39:0] key;
      logic [255:0] beat;
      int unsigned position;
      if (record.lsn <= page_lsn(record.page)) begin
        skipped++;
        return;
      end
      for (int i = 0; i < record.length; i++) begin
        position = int'(record.offset) + i;
        key = {record.page, 8'(position / BEAT_BYTES)};
        beat = expected_beat(record.page, position / BEAT_BYTES);
        beat[8*(position % BEAT_BYTES) +: 8] = record.data[i];
        image[key] = beat;
      end
      key = {record.page, 8'd0};
      beat = expected_beat(record.page, 0);
      beat[63:0] = record.lsn;
      image[key] = beat;
      applied++;
    endfunction
  endclass

endpackage
