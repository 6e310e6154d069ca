`timescale 1ns/1ps

package lre_tb_pkg;

  import lre_model_pkg::*;

  // RUN STATE
  real period_ns = 1.0;                  // core clock, from +period_ns
  int unsigned errors = 0;
  int unsigned error_limit = 10;
  longint unsigned cycle = 0;            // core cycles since time zero

  function automatic void fail(string source, string message);
    errors++;
    $display("BENCH ERROR %0.1f ns cycle %0d %s: %s", $realtime, cycle, source, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps each run repeatable from +seed, whatever the simulator does to $urandom.
  class lre_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in low to high, both included
    function int unsigned range(int unsigned low, int unsigned high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // LOG
  class lre_log;
    lre_record items [$];
    bit [63:0] next_lsn;
    longint unsigned position;           // log offset at the end of items
    lre_model model;
    lre_rng rng;

    function new(lre_model model_handle, lre_rng rng_handle);
      model = model_handle;
      rng = rng_handle;
      next_lsn = 64'd1;
      position = 0;
    endfunction

    // A page with the given lane and page-table index, the other bits random.
    function bit [31:0] make_page(int unsigned lane, int unsigned index);
      bit [31:0] page;
      page = 32'(rng.next());
      page[1:0] = 2'(lane);
      page[9:2] = 8'(index) ^ page[17:10] ^ page[25:18] ^ {2'b00, page[31:26]};
      return page;
    endfunction

    // Registers a page with DRAM at power-on, and its page LSN there.
    function void add_page(bit [31:0] page, bit [63:0] lsn);
      model.add_page(page, lsn);
    endfunction

    function lre_record add_raw(bit [63:0] lsn, bit [31:0] page, int unsigned offset, int unsigned length,
                                bit [2:0] kind);
      lre_record record;
      record = new();
      record.lsn = lsn;
      record.page = page;
      record.offset = 13'(offset);
      record.length = length;
      record.kind = kind;
      for (int i = 0; i < length; i++)
        record.data[i] = 8'(rng.next());
      items.push_back(record);
      position += record.log_bytes();
      return record;
    endfunction

    // a well-formed record at the next LSN
    function lre_record add(bit [31:0] page, int unsigned offset, int unsigned length);
      lre_record record;
      record = add_raw(next_lsn, page, offset, length, 3'd1);
      next_lsn += rng.range(1, 3);
      return record;
    endfunction

    function void add_pad();
      lre_record record;
      record = new();
      record.pad = 1'b1;
      items.push_back(record);
      position = (position / LOG_BEAT_BYTES + 1) * LOG_BEAT_BYTES;
    endfunction

    function int unsigned beat_offset();
      return int'(position % LOG_BEAT_BYTES);
    endfunction

    // first record past a flush point
    function int unsigned restart_index(bit [63:0] flush_lsn);
      foreach (items[i])
        if (!items[i].pad && items[i].lsn > flush_lsn)
          return i;
      return items.size();
    endfunction

    function bit [63:0] last_lsn();
      for (int i = items.size() - 1; i >= 0; i--)
        if (!items[i].pad && items[i].kind == 3'd1)
          return items[i].lsn;
      return 64'd0;
    endfunction

    // Beats of the log from item first on, starting at byte 0 of a beat.
    function void beats(int unsigned first, ref logic [511:0] out [$]);
      bit [7:0] bytes [$];
      logic [511:0] beat;
      bit [127:0] head;
      for (int unsigned i = first; i < items.size(); i++) begin
        if (items[i].pad) begin
          repeat (8) bytes.push_back(8'h00);
          while (bytes.size() % LOG_BEAT_BYTES != 0)
            bytes.push_back(8'h00);
          continue;
        end
        head = items[i].header();
        for (int k = 0; k < 16; k++)
          bytes.push_back(head[8*k +: 8]);
        for (int k = 0; k < items[i].length; k++)
          bytes.push_back(items[i].data[k]);
        while (bytes.size() % 8 != 0)
          bytes.push_back(8'h00);
      end
      while (bytes.size() % LOG_BEAT_BYTES != 0)
        bytes.push_back(8'h00);
      for (int b = 0; b < bytes.size() / LOG_BEAT_BYTES; b++) begin
        for (int k = 0; k < LOG_BEAT_BYTES; k++)
          beat[8*k +: 8] = bytes[b*LOG_BEAT_BYTES + k];
        out.push_back(beat);
      end
    endfunction
  endclass

  // shared by the bench modules
  lre_model model;
  lre_log log;
  lre_rng rng;

endpackage
