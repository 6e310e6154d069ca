-- CONSTANTS

const
  WINDOW: 3;
  QUEUE: 3;      -- record-queue entries, in chunks
  SLOTS: 2;
  INDICES: 2;
  PAGES: 3;
  RECORDS: 8;
  DELAY: 2;      -- in-transit delay line, cycles after the header is sent
  RESETS: 1;
  FLUSHES: 1;    -- flushes allowed before the closing one

-- TYPES

type
  slot_t: 0..SLOTS-1;
  index_t: 0..INDICES-1;
  page_t: 0..PAGES-1;
  lsn_t: 0..RECORDS;
  rec_t: 1..RECORDS;
  beat_t: 0..1;
  count_t: 0..2;

  word_t: record
    head: boolean;
    rec: rec_t;
  end;

  entry_state_t: enum { CHECK, PEND, APPLY, DONE };

  entry_t: record
    rec: rec_t;
    state: entry_state_t;
    known: boolean;   -- the check found the record newer than its page
    got: count_t;     -- chunks in the queue
  end;

  swap_t: enum { NONE, WRITEBACK, READ };

  slot_rec_t: record
    valid: boolean;   -- holds a page, possibly on its way in or out
    page: page_t;
    fetch: page_t;    -- page to read after the write-back
    lsn: lsn_t;
    dirty: boolean;
    swap: swap_t;
    data: array[beat_t] of lsn_t;
  end;

  table_entry_t: record
    valid: boolean;
    tag: page_t;
    lsn: lsn_t;
  end;

  unit_t: record
    busy: boolean;
    slot: slot_t;
    entry_rec: rec_t;
    beat: beat_t;
    write: boolean;   -- second cycle of the beat
    hold: lsn_t;      -- merged beat waiting for its write
  end;

  slots_t: array[slot_t] of slot_rec_t;
  window_t: array[0..WINDOW-1] of entry_t;

  wr_t: enum { W_IDLE, W_DATA, W_RESP, W_LSN };

  core_t: enum { RUN, DRAIN, SWEEP };
  flush_state_t: enum { F_IDLE, F_WAIT, F_WRITE };

-- STATE

var
  core: core_t;
  sweep_index: index_t;
  resets_left: 0..RESETS;

  next_rec: 1..RECORDS+1;
  next_chunk: count_t;       -- chunks of next_rec already sent, header first
  run_start: lsn_t;
  restart: lsn_t;
  last_accepted: lsn_t;
  wcredit: 0..WINDOW;
  qcredit: 0..QUEUE;
  link_valid: boolean;
  link: word_t;
  delay: array[0..DELAY-1] of lsn_t;

  count: 0..WINDOW;
  window: window_t;
  slot: slots_t;
  table: array[index_t] of table_entry_t;
  unit: unit_t;
  report: lsn_t;
  lane_flush: boolean;

  wr: wr_t;
  wr_slot: slot_t;
  wr_page: page_t;
  wr_lsn: lsn_t;
  w_sent: beat_t;
  rd: boolean;
  rd_slot: slot_t;
  r_next: beat_t;

  mem_data: array[page_t] of array[beat_t] of lsn_t;
  mem_lsn: array[page_t] of lsn_t;

  flush_state: flush_state_t;
  flush_lsn: lsn_t;
  flushes_left: 0..FLUSHES;
  closed: boolean;

  wm_valid: boolean;
  wm: lsn_t;
  done: array[rec_t] of boolean;

-- LOG

-- Pages 0 and 1 share index 0 and page 2 has index 1. Both slots fill with
-- the aliased pages. Record 3 (two chunks) then needs a swap while record 4
-- (two chunks) finds its page resident, and records 5 to 7 can fill the
-- window behind a head that waits for a swap, with two records of page 0.
-- Record 8 brings page 2 back.
function rec_page(r: rec_t): page_t;
begin
  switch r
  case 1, 5, 6: return 0;
  case 2, 4, 7: return 1;
  else return 2;
  end;
end;

function rec_first(r: rec_t): beat_t;
begin
  switch r
  case 5, 7: return 1;
  else return 0;
  end;
end;

function rec_chunks(r: rec_t): count_t;
begin
  switch r
  case 2, 3, 4: return 2;
  else return 1;
  end;
end;

function page_index(p: page_t): index_t;
begin
  if p = 2 then return 1; else return 0; end;
end;

function writes(r: rec_t; b: beat_t): boolean;
begin
  return b >= rec_first(r) & b < rec_first(r) + rec_chunks(r);
end;

function expect(p: page_t; b: beat_t; l: lsn_t): lsn_t;
var v: lsn_t;
begin
  v := 0;
  for r: rec_t do
    if r <= l & rec_page(r) = p & writes(r, b) then v := r; end;
  end;
  return v;
end;

function last_of(p: page_t; l: lsn_t): lsn_t;
var v: lsn_t;
begin
  v := 0;
  for r: rec_t do
    if r <= l & rec_page(r) = p then v := r; end;
  end;
  return v;
end;

function holds(p: page_t; b: beat_t; v: lsn_t; l: lsn_t): boolean;
begin
  if v != 0 then
    if rec_page(v) != p | !writes(v, b) then return false; end;
  end;
  return v >= expect(p, b, l);
end;

-- FUNCTIONS

-- Copies of page p in the slots, counting a page that a slot will fetch
function copies(sl: slots_t; p: page_t): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for s: slot_t do
    if sl[s].valid then
      if sl[s].page = p then n := n + 1; end;
    end;
    if sl[s].swap = WRITEBACK & !isundefined(sl[s].fetch) then
      if sl[s].fetch = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function page_open(w: window_t; n: 0..WINDOW; p: page_t): boolean;
begin
  for i: 0..WINDOW-1 do
    if i < n then
      if w[i].state != DONE & rec_page(w[i].rec) = p then return true; end;
    end;
  end;
  return false;
end;

-- Swap victim: an empty slot first, then a clean one, then a dirty one
function victim_rank(sl: slots_t; w: window_t; n: 0..WINDOW; u: unit_t; s: slot_t): 0..3;
begin
  if sl[s].swap != NONE then return 0; end;
  if u.busy then
    if u.slot = s then return 0; end;
  end;
  if !sl[s].valid then return 3; end;
  if page_open(w, n, sl[s].page) then return 0; end;
  if sl[s].dirty then return 1; end;
  return 2;
end;

function oldest_open(): lsn_t;
begin
  for i: 0..WINDOW-1 do
    if i < count then
      if window[i].state != DONE then return window[i].rec; end;
    end;
  end;
  return 0;
end;

function queue_used(): 0..QUEUE+2;
var n: 0..QUEUE+2;
begin
  n := 0;
  for i: 0..WINDOW-1 do
    if i < count then n := n + window[i].got; end;
  end;
  return n;
end;

function checking(): boolean;
begin
  return exists i: 0..WINDOW-1 do i < count & window[i].state = CHECK end;
end;

function swapping(): boolean;
begin
  return exists s: slot_t do slot[s].swap != NONE end;
end;

function lane_idle(): boolean;
begin
  return count = 0 & !link_valid & !unit.busy & !swapping();
end;

function host_word(): boolean;
begin
  return next_rec <= RECORDS;
end;

procedure clear_unit();
begin
  undefine unit;
  unit.busy := false;
end;

procedure core_reset();
begin
  wcredit := 0;
  qcredit := QUEUE;
  link_valid := false;
  undefine link;
  for i: 0..DELAY-1 do delay[i] := 0; end;
  count := 0;
  undefine window;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
    slot[s].swap := NONE;
  end;
  clear_unit();
  report := 0;
  lane_flush := false;
  wr := W_IDLE;
  undefine wr_slot;
  undefine wr_page;
  undefine wr_lsn;
  undefine w_sent;
  rd := false;
  undefine rd_slot;
  undefine r_next;
  last_accepted := 0;
  flush_state := F_IDLE;
  undefine flush_lsn;
  closed := false;
  wm_valid := false;
  wm := 0;
  run_start := restart;
  next_rec := restart + 1;
  next_chunk := 0;
  for r: rec_t do done[r] := false; end;
  core := SWEEP;
  sweep_index := 0;
end;

procedure start_write(s: slot_t);
begin
  wr := W_DATA;
  wr_slot := s;
  wr_page := slot[s].page;
  wr_lsn := slot[s].lsn;
  w_sent := 0;
end;

procedure start_read(s: slot_t);
begin
  for q: slot_t do
    if wr != W_IDLE & q = wr_slot then
      assert q != s "read request for a slot still writing back";
    end;
  end;
  assert wr = W_IDLE | wr_page != slot[s].page "page read before its write-back finished";
  rd := true;
  rd_slot := s;
  r_next := 0;
end;

-- START

-- Runs with no core reset are started apart, because a reset still to come
-- would otherwise count as a way out of a deadlock.
ruleset resets: 0..RESETS do
startstate "power-on"
begin
  for p: page_t do
    mem_lsn[p] := 0;
    for b: beat_t do mem_data[p][b] := 0; end;
  end;
  for x: index_t do
    table[x].valid := true;     -- power-on contents are arbitrary, the sweep clears them
    table[x].tag := 0;
    table[x].lsn := RECORDS;
  end;
  resets_left := resets;
  flushes_left := FLUSHES;
  restart := 0;
  core_reset();
end;
end;

-- CLOCK

-- One clock edge. The parameters are the choices the rest of the chip makes
-- in this cycle, and each is only offered when it can matter.
ruleset send: boolean; wbeat: boolean; wresp: boolean; rbeat: boolean;
        rst: boolean; flushreq: boolean do
rule "clock"
  (!send | (core = RUN & host_word() & (flush_state = F_IDLE | next_chunk != 0)
            & (next_chunk != 0 | (wcredit > 0 & qcredit >= rec_chunks(next_rec)))))
  & (!wbeat | wr = W_DATA)
  & (!wresp | wr = W_RESP | wr = W_LSN)
  & (!rbeat | rd)
  & (!rst | (core != DRAIN & resets_left > 0))
  & (!flushreq | (core = RUN & flush_state = F_IDLE
                  & (flushes_left > 0 | (!host_word() & !closed))))
==>
var
  old_slot: slots_t;
  old_count: 0..WINDOW;
  old_window: window_t;
  old_unit: unit_t;
  r: rec_t;
  p: page_t;
  s: slot_t;
  found: boolean;
  start_swap: boolean;
  victim: slot_t;
  rank: 0..3;
  freed: count_t;
  v: lsn_t;
begin
  old_slot := slot;
  old_count := count;
  old_window := window;
  old_unit := unit;

  -- PAGE PORT
  -- Write beats, responses and read beats arrive when the chip chooses.
  -- During a drain the open bursts finish with their strobes low.
  if wbeat then
    if core = RUN then
      mem_data[wr_page][w_sent] := old_slot[wr_slot].data[w_sent];
    end;
    if w_sent = 1 then
      wr := W_RESP;
      undefine w_sent;
    else
      w_sent := 1;
    end;
  elsif wresp & wr = W_RESP then
    if core = DRAIN then
      wr := W_IDLE;
    else
      mem_lsn[wr_page] := wr_lsn;
      wr := W_LSN;
    end;
  elsif wresp & wr = W_LSN then
    wr := W_IDLE;
    if core = RUN then
      alias q: slot[wr_slot] do
        if q.swap != WRITEBACK then error "write-back done with no write-back open"; end;
        q.dirty := false;
        if isundefined(q.fetch) then
          q.swap := NONE;
        else
          q.page := q.fetch;
          undefine q.fetch;
          undefine q.lsn;
          undefine q.data;
          q.swap := READ;
        end;
      end;
    end;
  end;
  if wr = W_IDLE then
    undefine wr_slot;
    undefine wr_page;
    undefine wr_lsn;
  end;

  if rbeat then
    if core = RUN then
      alias q: slot[rd_slot] do
        if q.swap != READ then error "read beat with no read open"; end;
        q.data[r_next] := mem_data[q.page][r_next];
        if r_next = 0 then q.lsn := mem_lsn[q.page]; end;
        if r_next = 1 then
          q.swap := NONE;
          q.dirty := false;
        end;
      end;
    end;
    if r_next = 1 then
      rd := false;
      undefine rd_slot;
      undefine r_next;
    else
      r_next := 1;
    end;
  end;

  if core = DRAIN then
    if wr = W_IDLE & !rd then core_reset(); end;
  elsif rst then
    resets_left := resets_left - 1;
    core := DRAIN;
  elsif core = SWEEP then
    table[sweep_index].valid := false;
    undefine table[sweep_index].tag;
    undefine table[sweep_index].lsn;
    if sweep_index = INDICES-1 then
      core := RUN;
      undefine sweep_index;
      wcredit := WINDOW;
    else
      sweep_index := sweep_index + 1;
    end;
  else

    -- LANE REPORT
    report := oldest_open();

    -- APPLY UNIT
    -- One beat every two cycles: read and merge, then write.
    if old_unit.busy then
      alias q: slot[old_unit.slot] do
        if q.swap != NONE | !q.valid then error "slot applied while swapping"; end;
        if !old_unit.write then
          for i: 0..WINDOW-1 do
            if i < old_count then
              if old_window[i].rec = old_unit.entry_rec then
                assert old_window[i].got > old_unit.beat - rec_first(old_unit.entry_rec)
                  "beat applied before its chunk arrived";
              end;
            end;
          end;
          unit.hold := old_unit.entry_rec;
          unit.write := true;
        else
          q.data[old_unit.beat] := old_unit.hold;
          if old_unit.beat + 1 < rec_first(old_unit.entry_rec) + rec_chunks(old_unit.entry_rec) then
            unit.beat := old_unit.beat + 1;
            unit.write := false;
            undefine unit.hold;
          else
            q.lsn := old_unit.entry_rec;
            q.dirty := true;
            for i: 0..WINDOW-1 do
              if i < count then
                if window[i].rec = old_unit.entry_rec then window[i].state := DONE; end;
              end;
            end;
            done[old_unit.entry_rec] := true;
            clear_unit();
          end;
        end;
      end;
    end;

    -- SCHEDULER
    -- Oldest entry whose page is resident, whose chunks are all in the queue
    -- and which has no older open entry of its page.
    if !old_unit.busy then
      found := false;
      for i: 0..WINDOW-1 do
        if !found & i < old_count then
          if old_window[i].state = PEND
             & old_window[i].got = rec_chunks(old_window[i].rec) then
            r := old_window[i].rec;
            p := rec_page(r);
            if !(exists j: 0..WINDOW-1 do
                   j < i & old_window[j].state != DONE & rec_page(old_window[j].rec) = p
                 end) then
              for q: slot_t do
                if !found & old_slot[q].valid & old_slot[q].swap = NONE then
                  if old_slot[q].page = p then
                    found := true;
                    if !old_window[i].known & r <= old_slot[q].lsn then
                      window[i].state := DONE;
                      done[r] := true;
                    else
                      for k: rec_t do
                        if k > run_start & k < r & rec_page(k) = p then
                          assert done[k] "record applied before an older record of its page";
                        end;
                      end;
                      window[i].state := APPLY;
                      unit.busy := true;
                      unit.slot := q;
                      unit.entry_rec := r;
                      unit.beat := rec_first(r);
                      unit.write := false;
                    end;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- SWAP START
    -- For the oldest entry whose page is in no slot. The victim holds no page
    -- with an open entry, and the swap waits for a cycle with no check
    -- because the eviction writes the single-port page table.
    start_swap := false;
    if !checking() & !lane_flush then
      for i: 0..WINDOW-1 do
        if !start_swap & i < old_count then
          if old_window[i].state = PEND & copies(old_slot, rec_page(old_window[i].rec)) = 0 then
            p := rec_page(old_window[i].rec);
            start_swap := true;
          end;
        end;
      end;
    end;
    if start_swap then
      rank := 0;
      for q: slot_t do
        if victim_rank(old_slot, old_window, old_count, old_unit, q) > rank then
          rank := victim_rank(old_slot, old_window, old_count, old_unit, q);
          victim := q;
        end;
      end;
    end;
    if start_swap & rank > 0 then
      alias q: slot[victim] do
        if (rank = 1 & wr = W_IDLE) | (rank > 1 & !rd & !exists t: slot_t do slot[t].swap = READ end) then
          if old_slot[victim].valid then
            table[page_index(q.page)].valid := true;
            table[page_index(q.page)].tag := q.page;
            table[page_index(q.page)].lsn := q.lsn;
          end;
          if rank = 1 then
            q.swap := WRITEBACK;
            q.fetch := p;
            start_write(victim);
          else
            q.valid := true;
            q.page := p;
            undefine q.fetch;
            undefine q.lsn;
            undefine q.dirty;
            undefine q.data;
            q.swap := READ;
            start_read(victim);
          end;
        end;
      end;
    end;

    -- READ AFTER WRITE-BACK
    for q: slot_t do
      if slot[q].swap = READ & !rd then
        start_read(q);
      end;
    end;

    -- FLUSH WRITE-BACK
    if lane_flush & wr = W_IDLE then
      found := false;
      for q: slot_t do
        if !found & slot[q].valid & slot[q].swap = NONE & slot[q].dirty then
          found := true;
          slot[q].swap := WRITEBACK;
          undefine slot[q].fetch;
          start_write(q);
        end;
      end;
      if !found & !swapping() then lane_flush := false; end;
    end;

    -- PAGE-TABLE CHECK
    -- The slot registers take priority over the table, because the table
    -- holds a resident page's LSN from its last eviction.
    for i: 0..WINDOW-1 do
      if i < old_count then
        if old_window[i].state = CHECK then
          r := old_window[i].rec;
          p := rec_page(r);
          found := false;
          window[i].state := PEND;
          window[i].known := false;
          for q: slot_t do
            if old_slot[q].valid & old_slot[q].page = p & old_slot[q].swap != READ then
              found := true;
              v := old_slot[q].lsn;
            end;
          end;
          if !found & table[page_index(p)].valid then
            if table[page_index(p)].tag = p then
              found := true;
              v := table[page_index(p)].lsn;
            end;
          end;
          if found then
            if r <= v then
              window[i].state := DONE;
              done[r] := true;
            else
              window[i].known := true;
            end;
          end;
        end;
      end;
    end;

    -- RETIRE
    if count > 0 then
      if window[0].state = DONE & window[0].got = rec_chunks(window[0].rec) then
        freed := rec_chunks(window[0].rec);
        for i: 0..WINDOW-2 do
          if i + 1 < count then window[i] := window[i+1]; end;
        end;
        count := count - 1;
        undefine window[count];
        assert wcredit < WINDOW & qcredit + freed <= QUEUE "credit returned twice";
        wcredit := wcredit + 1;
        qcredit := qcredit + freed;
      end;
    end;

    -- LANE INPUT
    if link_valid then
      if link.head then
        if count = WINDOW then error "header without a window entry"; end;
        window[count].rec := link.rec;
        window[count].state := CHECK;
        window[count].got := 0;
        undefine window[count].known;
        count := count + 1;
      else
        if count = 0 then error "chunk without a header"; end;
        if queue_used() = QUEUE then error "chunk without a queue entry"; end;
        if window[count-1].rec != link.rec then error "chunk does not follow its header"; end;
        window[count-1].got := window[count-1].got + 1;
      end;
      link_valid := false;
      undefine link;
    end;

    -- DISPATCH
    for i: 1..DELAY do
      if i < DELAY then delay[DELAY-i] := delay[DELAY-i-1]; end;
    end;
    delay[0] := 0;
    if send then
      r := next_rec;
      if next_chunk = 0 then
        if wcredit > 0 & qcredit >= rec_chunks(r) then
          wcredit := wcredit - 1;
          qcredit := qcredit - rec_chunks(r);
          link.head := true;
          link.rec := r;
          link_valid := true;
          delay[0] := r;
          last_accepted := r;
          next_chunk := 1;
        end;
      else
        link.head := false;
        link.rec := r;
        link_valid := true;
        if next_chunk = rec_chunks(r) then
          next_chunk := 0;
          next_rec := r + 1;
        else
          next_chunk := next_chunk + 1;
        end;
      end;
    end;

    -- FLUSH
    if flushreq then
      if host_word() | closed then flushes_left := flushes_left - 1; end;
      flush_state := F_WAIT;
    elsif flush_state = F_WAIT & next_chunk = 0 & lane_idle() then
      flush_lsn := last_accepted;
      lane_flush := true;
      flush_state := F_WRITE;
    elsif flush_state = F_WRITE & !lane_flush then
      for q: page_t do
        assert mem_lsn[q] >= last_of(q, flush_lsn) "flush ended without a record it covers";
      end;
      restart := flush_lsn;
      if !host_word() then closed := true; end;
      flush_state := F_IDLE;
      undefine flush_lsn;
    end;

    -- WATERMARK
    v := report;
    for i: 0..DELAY-1 do
      if delay[i] != 0 & (v = 0 | delay[i] < v) then v := delay[i]; end;
    end;
    if v != 0 then
      if wm_valid then assert v >= wm "watermark moved backwards"; end;
      wm := v;
      wm_valid := true;
    else
      wm_valid := false;
    end;
    for k: rec_t do
      if k > run_start & k <= last_accepted & !done[k] then
        assert wm_valid & wm <= k "watermark passed a record in flight";
      end;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "one copy of a page"
  forall p: page_t do copies(slot, p) <= 1 end;

invariant "DRAM page never claims data it lacks"
  forall p: page_t do
    forall b: beat_t do holds(p, b, mem_data[p][b], mem_lsn[p]) end
  end;

invariant "slot never claims data it lacks"
  forall s: slot_t do
    !slot[s].valid | slot[s].swap = READ
    | forall b: beat_t do holds(slot[s].page, b, slot[s].data[b], slot[s].lsn) end
  end;

invariant "replayed pages equal the log"
  !(closed & core = RUN & flush_state = F_IDLE)
  | forall p: page_t do
      mem_lsn[p] = last_of(p, RECORDS)
      & forall b: beat_t do mem_data[p][b] = expect(p, b, RECORDS) end
    end;

liveness "replay can always complete"
  closed & core = RUN & flush_state = F_IDLE;
