-- CONSTANTS

const
  LANES: 2;
  SLOTS: 2;
  WINDOW: 2;
  QUEUE: 3;      -- record-queue entries per lane, in chunks
  FIFO: 3;       -- dispatch FIFO words per lane
  DELAY: 2;      -- in-transit delay line, cycles after the header leaves the FIFO
  PAGES: 4;
  RECORDS: 5;
  RESETS: 1;
  FLUSHES: 1;    -- flushes allowed before the closing one

-- TYPES

type
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  page_t: 0..PAGES-1;
  lsn_t: 0..RECORDS;
  rec_t: 1..RECORDS;
  beat_t: 0..1;
  count_t: 0..2;

  word_t: record
    head: boolean;
    rec: rec_t;
  end;

  entry_t: record
    rec: rec_t;
    got: count_t;    -- chunks received
    done: boolean;
  end;

  slot_state_t: enum { EMPTY, RESIDENT, WRITEBACK, FETCH, READ };

  slot_rec_t: record
    state: slot_state_t;
    page: page_t;    -- victim page until the read is requested
    fetch: page_t;   -- page to read once the victim has left
    lsn: lsn_t;
    dirty: boolean;
    data: array[beat_t] of lsn_t;
  end;

  lane_rec_t: record
    count: 0..WINDOW;
    window: array[0..WINDOW-1] of entry_t;
    slot: array[slot_t] of slot_rec_t;
    report: lsn_t;   -- registered oldest entry not done, 0 when none
    flush: boolean;
  end;

  wr_phase_t: enum { WR_IDLE, WR_DATA, WR_RESP, WR_LSNWAIT };

  port_rec_t: record
    rd: boolean;
    rd_page: page_t;
    wr: wr_phase_t;
    wr_page: page_t;
    wr_lsn: lsn_t;
    w_sent: beat_t;
  end;

  page_mem_t: record
    data: array[beat_t] of lsn_t;
    lsn: lsn_t;
  end;

  core_t: enum { RUN, DRAIN };
  flush_state_t: enum { F_IDLE, F_WAIT, F_WRITE };

-- STATE

var
  core: core_t;
  resets_left: 0..RESETS;
  next_rec: 1..RECORDS+1;
  run_start: lsn_t;
  restart: lsn_t;            -- host copy of FLUSH_LSN after FLUSH_DONE
  last_accepted: lsn_t;

  wcredit: array[lane_t] of 0..WINDOW;
  qcredit: array[lane_t] of 0..QUEUE;
  fifo_count: array[lane_t] of 0..FIFO;
  fifo: array[lane_t] of array[0..FIFO-1] of word_t;
  bus_valid: array[lane_t] of boolean;
  bus: array[lane_t] of word_t;
  delay: array[lane_t] of array[0..DELAY-1] of lsn_t;

  lane: array[lane_t] of lane_rec_t;
  port: array[lane_t] of port_rec_t;
  w_owner: 0..LANES;         -- LANES when W is free
  mem: array[page_t] of page_mem_t;

  flush_state: flush_state_t;
  flush_lsn: lsn_t;
  flushes_left: 0..FLUSHES;
  closed: boolean;           -- a flush has ended after the whole log was taken

  wm_valid: boolean;
  wm: lsn_t;

  done: array[rec_t] of boolean;

-- LOG

-- Pages 0, 1 and 2 hash to lane 0 and page 3 to lane 1. Page 0 comes back
-- after pages 1 and 2 have taken both slots, so it is written back and read
-- again, and records 2 and 4 cover both beats.
function rec_page(r: rec_t): page_t;
begin
  switch r
  case 1: return 0;
  case 2: return 3;
  case 3: return 1;
  case 4: return 2;
  else return 0;
  end;
end;

function rec_first(r: rec_t): beat_t;
begin
  switch r
  case 3, 5: return 1;
  else return 0;
  end;
end;

function rec_chunks(r: rec_t): count_t;
begin
  switch r
  case 2, 4: return 2;
  else return 1;
  end;
end;

function page_lane(p: page_t): lane_t;
begin
  if p = 3 then return 1; else return 0; end;
end;

function writes(r: rec_t; b: beat_t): boolean;
begin
  return b >= rec_first(r) & b < rec_first(r) + rec_chunks(r);
end;

-- Beat b of page p after every record up to LSN l, applied in order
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

-- A page copy may hold newer beats than its LSN says (cut write-back), never
-- older ones and never another page's data.
function holds(p: page_t; b: beat_t; v: lsn_t; l: lsn_t): boolean;
begin
  if v != 0 then
    if rec_page(v) != p | !writes(v, b) then return false; end;
  end;
  return v >= expect(p, b, l);
end;

-- FUNCTIONS

function swapping(s: slot_state_t): boolean;
begin
  return s = WRITEBACK | s = FETCH | s = READ;
end;

-- Copies of page p in lane l, counting a page that a slot is about to fetch
function copies(l: lane_t; p: page_t): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for s: slot_t do
    if lane[l].slot[s].state != EMPTY & !isundefined(lane[l].slot[s].page) then
      if lane[l].slot[s].page = p then n := n + 1; end;
    end;
    if lane[l].slot[s].state = WRITEBACK | lane[l].slot[s].state = FETCH then
      if !isundefined(lane[l].slot[s].fetch) then
        if lane[l].slot[s].fetch = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function holds_page(l: lane_t; p: page_t): boolean;
begin
  return copies(l, p) > 0;
end;

function page_busy(l: lane_t; p: page_t): boolean;
begin
  for i: 0..WINDOW-1 do
    if i < lane[l].count then
      if !lane[l].window[i].done & rec_page(lane[l].window[i].rec) = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Swap victim rank: 3 empty, 2 clean, 1 dirty with the write-back free, 0 not
-- a candidate
function victim_rank(l: lane_t; s: slot_t): 0..3;
begin
  if lane[l].slot[s].state = EMPTY then return 3; end;
  if lane[l].slot[s].state != RESIDENT then return 0; end;
  if page_busy(l, lane[l].slot[s].page) then return 0; end;
  if !lane[l].slot[s].dirty then return 2; end;
  if port[l].wr = WR_IDLE then return 1; end;
  return 0;
end;

function oldest_open(l: lane_t): lsn_t;
begin
  for i: 0..WINDOW-1 do
    if i < lane[l].count then
      if !lane[l].window[i].done then return lane[l].window[i].rec; end;
    end;
  end;
  return 0;
end;

function queue_used(l: lane_t): 0..QUEUE+2;
var n: 0..QUEUE+2;
begin
  n := 0;
  for i: 0..WINDOW-1 do
    if i < lane[l].count then n := n + lane[l].window[i].got; end;
  end;
  return n;
end;

function lane_idle(l: lane_t): boolean;
begin
  return lane[l].count = 0 & !port[l].rd & port[l].wr = WR_IDLE
       & forall s: slot_t do !swapping(lane[l].slot[s].state) end;
end;

function dispatch_idle(): boolean;
begin
  return forall l: lane_t do fifo_count[l] = 0 & !bus_valid[l] end;
end;

-- Watermark as the spine computes it from its registers
function wm_now(): lsn_t;
var v: lsn_t;
begin
  v := 0;
  for l: lane_t do
    for i: 0..FIFO-1 do
      if i < fifo_count[l] then
        if fifo[l][i].head & (v = 0 | fifo[l][i].rec < v) then v := fifo[l][i].rec; end;
      end;
    end;
    for i: 0..DELAY-1 do
      if delay[l][i] != 0 & (v = 0 | delay[l][i] < v) then v := delay[l][i]; end;
    end;
    if lane[l].report != 0 & (v = 0 | lane[l].report < v) then v := lane[l].report; end;
  end;
  return v;
end;

function port_quiet(): boolean;
begin
  return forall l: lane_t do !port[l].rd & port[l].wr = WR_IDLE end;
end;

function write_owed(p: page_t): boolean;
begin
  return exists l: lane_t do
    port[l].wr != WR_IDLE & port[l].wr_page = p
  end;
end;

procedure clear_slot(var s: slot_rec_t);
begin
  undefine s;
  s.state := EMPTY;
end;

procedure clear_port(var q: port_rec_t);
begin
  undefine q;
  q.rd := false;
  q.wr := WR_IDLE;
end;

-- Core reset: staging, dispatch and lanes empty, dirty pages lost
procedure core_reset();
begin
  for l: lane_t do
    wcredit[l] := 0;
    qcredit[l] := QUEUE;
    fifo_count[l] := 0;
    undefine fifo[l];
    bus_valid[l] := false;
    undefine bus[l];
    for i: 0..DELAY-1 do delay[l][i] := 0; end;
    lane[l].count := 0;
    undefine lane[l].window;
    for s: slot_t do clear_slot(lane[l].slot[s]); end;
    lane[l].report := 0;
    lane[l].flush := false;
    clear_port(port[l]);
  end;
  w_owner := LANES;
  last_accepted := 0;
  flush_state := F_IDLE;
  undefine flush_lsn;
  closed := false;
  wm_valid := false;
  wm := 0;
  run_start := restart;
  next_rec := restart + 1;
  for r: rec_t do done[r] := false; end;
end;

-- Per-page order, checked against the log rather than the window
procedure check_order(r: rec_t);
begin
  for q: rec_t do
    if q > run_start & q < r & rec_page(q) = rec_page(r) then
      assert done[q] "record applied before an older record of its page";
    end;
  end;
end;

-- Window entries and their queue entries are freed in order, as soon as
-- the oldest is done and all its chunks have arrived.
procedure retire(l: lane_t);
var c: count_t;
begin
  while lane[l].count > 0
        & lane[l].window[0].done
        & lane[l].window[0].got = rec_chunks(lane[l].window[0].rec) do
    c := rec_chunks(lane[l].window[0].rec);
    for i: 0..WINDOW-2 do
      if i + 1 < lane[l].count then lane[l].window[i] := lane[l].window[i+1]; end;
    end;
    lane[l].count := lane[l].count - 1;
    undefine lane[l].window[lane[l].count];
    assert wcredit[l] < WINDOW & qcredit[l] + c <= QUEUE "credit returned twice";
    wcredit[l] := wcredit[l] + 1;
    qcredit[l] := qcredit[l] + c;
  end;
end;

-- One read open per lane. A slot that has finished its write-back, or whose
-- victim was clean, asks for its page when the read is free.
procedure next_read(l: lane_t);
var found: boolean;
begin
  found := false;
  for s: slot_t do
    alias slot: lane[l].slot[s] do
      if !found & !port[l].rd & slot.state = FETCH then
        found := true;
        slot.page := slot.fetch;
        undefine slot.fetch;
        undefine slot.lsn;
        undefine slot.dirty;
        undefine slot.data;
        slot.state := READ;
        assert !write_owed(slot.page) "page read before its write-back finished";
        port[l].rd := true;
        port[l].rd_page := slot.page;
      end;
    end;
  end;
end;

procedure issue_write(l: lane_t; s: slot_t);
begin
  lane[l].slot[s].state := WRITEBACK;
  port[l].wr := WR_DATA;
  port[l].wr_page := lane[l].slot[s].page;
  port[l].wr_lsn := lane[l].slot[s].lsn;
  port[l].w_sent := 0;
end;

-- Flush writes back the dirty slots one at a time and keeps them resident
procedure flush_next(l: lane_t);
var found: boolean;
begin
  if lane[l].flush & port[l].wr = WR_IDLE then
    found := false;
    for s: slot_t do
      if !found & lane[l].slot[s].state = RESIDENT then
        if lane[l].slot[s].dirty then
          found := true;
          undefine lane[l].slot[s].fetch;
          issue_write(l, s);
        end;
      end;
    end;
    if !found then lane[l].flush := false; end;
  end;
end;

-- START

-- Runs with no core reset are started apart, because a reset still to come
-- would otherwise count as a way out of a deadlock.
ruleset resets: 0..RESETS do
startstate "power-on"
begin
  for p: page_t do
    mem[p].lsn := 0;
    for b: beat_t do mem[p].data[b] := 0; end;
  end;
  core := RUN;
  resets_left := resets;
  flushes_left := FLUSHES;
  restart := 0;
  core_reset();
  for l: lane_t do wcredit[l] := WINDOW; end;
end;
end;

-- HOST AND DISPATCH

rule "dispatch record"
  core = RUN & flush_state = F_IDLE & next_rec <= RECORDS
  & wcredit[page_lane(rec_page(next_rec))] > 0
  & qcredit[page_lane(rec_page(next_rec))] >= rec_chunks(next_rec)
  & fifo_count[page_lane(rec_page(next_rec))] + 1 + rec_chunks(next_rec) <= FIFO
==>
var l: lane_t; r: rec_t;
begin
  r := next_rec;
  l := page_lane(rec_page(r));
  wcredit[l] := wcredit[l] - 1;
  qcredit[l] := qcredit[l] - rec_chunks(r);
  fifo[l][fifo_count[l]].head := true;
  fifo[l][fifo_count[l]].rec := r;
  fifo_count[l] := fifo_count[l] + 1;
  for k: 1..2 do
    if k <= rec_chunks(r) then
      fifo[l][fifo_count[l]].head := false;
      fifo[l][fifo_count[l]].rec := r;
      fifo_count[l] := fifo_count[l] + 1;
    end;
  end;
  last_accepted := r;
  next_rec := r + 1;
end;

-- One clock of the fixed-latency paths: FIFO to lane bus, bus to window and
-- queue, delay line, lane report and the watermark register.
rule "cycle"
  core = RUN
  & (exists l: lane_t do
       fifo_count[l] > 0 | bus_valid[l] | lane[l].report != oldest_open(l)
       | exists i: 0..DELAY-1 do delay[l][i] != 0 end
     end
     | wm_valid != (wm_now() != 0) | (wm_now() != 0 & wm_now() != wm))
==>
var v: lsn_t;
begin
  for l: lane_t do
    lane[l].report := oldest_open(l);

    for i: 1..DELAY do
      if i < DELAY then delay[l][DELAY-i] := delay[l][DELAY-i-1]; end;
    end;
    delay[l][0] := 0;

    if bus_valid[l] then
      if bus[l].head then
        if lane[l].count = WINDOW then error "header without a window entry"; end;
        lane[l].window[lane[l].count].rec := bus[l].rec;
        lane[l].window[lane[l].count].got := 0;
        lane[l].window[lane[l].count].done := false;
        lane[l].count := lane[l].count + 1;
      else
        if lane[l].count = 0 then error "chunk without a header"; end;
        if queue_used(l) = QUEUE then error "chunk without a queue entry"; end;
        alias e: lane[l].window[lane[l].count-1] do
          if e.rec != bus[l].rec | e.got = rec_chunks(e.rec) then
            error "chunk does not belong to the last header";
          end;
          e.got := e.got + 1;
        end;
      end;
      bus_valid[l] := false;
      undefine bus[l];
      retire(l);
    end;

    if fifo_count[l] > 0 then
      bus[l] := fifo[l][0];
      bus_valid[l] := true;
      if fifo[l][0].head then delay[l][0] := fifo[l][0].rec; end;
      for i: 0..FIFO-2 do
        if i + 1 < fifo_count[l] then fifo[l][i] := fifo[l][i+1]; end;
      end;
      fifo_count[l] := fifo_count[l] - 1;
      undefine fifo[l][fifo_count[l]];
    end;
  end;

  v := wm_now();
  if v != 0 then
    if wm_valid then
      assert v >= wm "watermark moved backwards";
    end;
    wm := v;
    wm_valid := true;
  else
    wm_valid := false;
  end;

  for r: rec_t do
    if r > run_start & r <= last_accepted & !done[r] then
      assert wm_valid & wm <= r "watermark passed a record in flight";
    end;
  end;
end;

rule "flush request"
  core = RUN & flush_state = F_IDLE
  & (flushes_left > 0 | (next_rec > RECORDS & !closed))
==>
begin
  if !(next_rec > RECORDS & !closed) then flushes_left := flushes_left - 1; end;
  flush_state := F_WAIT;
end;

rule "flush start"
  core = RUN & flush_state = F_WAIT & dispatch_idle()
  & forall l: lane_t do lane_idle(l) end
==>
begin
  flush_lsn := last_accepted;
  for l: lane_t do
    lane[l].flush := true;
    flush_next(l);
  end;
  flush_state := F_WRITE;
end;

rule "flush done"
  core = RUN & flush_state = F_WRITE
  & forall l: lane_t do !lane[l].flush end
==>
begin
  for p: page_t do
    assert mem[p].lsn >= last_of(p, flush_lsn) "flush ended without a record it covers";
  end;
  restart := flush_lsn;
  if next_rec > RECORDS then closed := true; end;
  flush_state := F_IDLE;
  undefine flush_lsn;
end;

rule "core reset request"
  core = RUN & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core := DRAIN;
end;

-- The drain is over when no burst is open and nothing is owed. Window
-- credits come back at release, and the page-table sweep before them is in
-- the pipeline model.
rule "core reset release"
  core = DRAIN & port_quiet()
==>
begin
  core_reset();
  for l: lane_t do wcredit[l] := WINDOW; end;
  core := RUN;
end;

rule "closed"
  core = RUN & closed & flush_state = F_IDLE
==>
begin
end;

-- LANE

ruleset l: lane_t do

  ruleset i: 0..WINDOW-1 do
    rule "apply or skip"
      core = RUN & i < lane[l].count & !lane[l].window[i].done
      & lane[l].window[i].got = rec_chunks(lane[l].window[i].rec)
      & exists s: slot_t do
          lane[l].slot[s].state = RESIDENT
          & lane[l].slot[s].page = rec_page(lane[l].window[i].rec)
        end
      & forall j: 0..WINDOW-1 do
          j >= i | lane[l].window[j].done
          | rec_page(lane[l].window[j].rec) != rec_page(lane[l].window[i].rec)
        end
    ==>
    var r: rec_t; p: page_t;
    begin
      r := lane[l].window[i].rec;
      p := rec_page(r);
      for s: slot_t do
        if lane[l].slot[s].state = RESIDENT then
          if lane[l].slot[s].page = p then
            alias slot: lane[l].slot[s] do
              if r > slot.lsn then
                assert (!port[l].rd | port[l].rd_page != p)
                     & (port[l].wr = WR_IDLE | port[l].wr_page != p)
                  "slot applied while its page is on the port";
                check_order(r);
                for b: beat_t do
                  if writes(r, b) then slot.data[b] := r; end;
                end;
                slot.lsn := r;
                slot.dirty := true;
              end;
            end;
          end;
        end;
      end;
      lane[l].window[i].done := true;
      done[r] := true;
      retire(l);
    end;
  end;

  -- Swap for the oldest entry whose page is in no slot. The victim is an
  -- empty slot, else a clean one, else a dirty one, and never holds a page
  -- with an entry not done.
  rule "swap start"
    core = RUN & !lane[l].flush
    & exists i: 0..WINDOW-1 do
        i < lane[l].count & !lane[l].window[i].done
        & !holds_page(l, rec_page(lane[l].window[i].rec))
      end
    & exists s: slot_t do victim_rank(l, s) > 0 end
  ==>
  var p: page_t; found: boolean; rank: 0..3; victim: slot_t;
  begin
    found := false;
    for i: 0..WINDOW-1 do
      if !found & i < lane[l].count then
        if !lane[l].window[i].done & !holds_page(l, rec_page(lane[l].window[i].rec)) then
          p := rec_page(lane[l].window[i].rec);
          found := true;
        end;
      end;
    end;
    rank := 0;
    for s: slot_t do
      if victim_rank(l, s) > rank then
        rank := victim_rank(l, s);
        victim := s;
      end;
    end;
    alias slot: lane[l].slot[victim] do
      if rank = 1 then
        issue_write(l, victim);
      else
        slot.state := FETCH;
      end;
      slot.fetch := p;
    end;
    next_read(l);
  end;

end;

-- PAGE PORT AND DRAM

ruleset l: lane_t do

  -- DRAM samples both bursts when it answers, so a read sees every write
  -- that was answered before it and may see later ones.
  rule "R bursts"
    port[l].rd
  ==>
  var found: boolean;
  begin
    if core = RUN then
      found := false;
      for s: slot_t do
        alias slot: lane[l].slot[s] do
          if slot.state = READ then
            if slot.page = port[l].rd_page then
              found := true;
              slot.data := mem[slot.page].data;
              slot.lsn := mem[slot.page].lsn;
              slot.dirty := false;
              slot.state := RESIDENT;
            end;
          end;
        end;
      end;
      if !found then error "read beat with no read open"; end;
    end;
    port[l].rd := false;
    undefine port[l].rd_page;
    if core = RUN then next_read(l); end;
  end;

  -- A page's W beats go out without another lane's beats between them.
  -- During a drain the open bursts are finished with their strobes low.
  rule "W burst"
    port[l].wr = WR_DATA & (w_owner = LANES | w_owner = l)
  ==>
  var k: beat_t; found: boolean;
  begin
    k := port[l].w_sent;
    if core = RUN then
      found := false;
      for s: slot_t do
        if lane[l].slot[s].state = WRITEBACK then
          found := true;
          mem[port[l].wr_page].data[k] := lane[l].slot[s].data[k];
        end;
      end;
      if !found then error "write credit with no write-back open"; end;
    end;
    if k = 0 then
      w_owner := l;
      port[l].w_sent := 1;
    else
      w_owner := LANES;
      port[l].wr := WR_RESP;
      undefine port[l].w_sent;
    end;
  end;

  -- The LSN beat is a new burst, so a drain drops it and the page keeps its
  -- old LSN.
  rule "B both bursts"
    port[l].wr = WR_RESP & (w_owner = LANES | core = DRAIN)
  ==>
  begin
    if core = RUN then
      mem[port[l].wr_page].lsn := port[l].wr_lsn;
      port[l].wr := WR_LSNWAIT;
    else
      port[l].wr := WR_IDLE;
      undefine port[l].wr_page;
      undefine port[l].wr_lsn;
    end;
  end;

  rule "B LSN beat"
    port[l].wr = WR_LSNWAIT
  ==>
  var found: boolean;
  begin
    if core = RUN then
      found := false;
      for s: slot_t do
        alias slot: lane[l].slot[s] do
          if slot.state = WRITEBACK then
            found := true;
            slot.dirty := false;
            if isundefined(slot.fetch) then
              slot.state := RESIDENT;
            else
              slot.state := FETCH;
            end;
          end;
        end;
      end;
      if !found then error "write-back done with no write-back open"; end;
    end;
    port[l].wr := WR_IDLE;
    undefine port[l].wr_page;
    undefine port[l].wr_lsn;
    if core = RUN then
      next_read(l);
      flush_next(l);
    end;
  end;

end;

-- PROPERTIES

invariant "one copy of a page"
  forall p: page_t do
    copies(page_lane(p), p) <= 1
    & forall l: lane_t do l = page_lane(p) | copies(l, p) = 0 end
  end;

invariant "DRAM page never claims data it lacks"
  forall p: page_t do
    forall b: beat_t do
      holds(p, b, mem[p].data[b], mem[p].lsn)
    end
  end;

invariant "slot never claims data it lacks"
  forall l: lane_t do
    forall s: slot_t do
      lane[l].slot[s].state = EMPTY | lane[l].slot[s].state = READ
      | isundefined(lane[l].slot[s].page)
      | forall b: beat_t do
          holds(lane[l].slot[s].page, b, lane[l].slot[s].data[b], lane[l].slot[s].lsn)
        end
    end
  end;

invariant "replayed pages equal the log"
  !(closed & core = RUN & flush_state = F_IDLE)
  | forall p: page_t do
      mem[p].lsn = last_of(p, RECORDS)
      & forall b: beat_t do mem[p].data[b] = expect(p, b, RECORDS) end
    end;

liveness "replay can always complete"
  closed & core = RUN & flush_state = F_IDLE;
