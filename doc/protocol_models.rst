Aegir-LRE protocol models
=========================

Two Murphi models check the ordering and replay rules before the lane RTL is
final. The message model (``model/protocol/lre_messages.m``) has dispatch, two
lanes, the page port and DRAM, and takes every transfer as an atomic message.
The pipeline model (``model/protocol/lre_pipeline.m``) has one lane, clocked
cycle by cycle, with its window, record queue, slot registers, page table,
check, scheduler, apply unit and swap engine. Both are sized at the smallest
point where requests collide. ``make model`` runs them with rumur and fails
unless each ends with no error inside five minutes.

Both models use the same data abstraction. A page has two beats, one per
128-beat burst, and a record writes one or both of them (one beat per chunk).
A beat holds the LSN of the last record that wrote it, and a page holds its
page LSN. LSNs are the record numbers of a fixed log.

Message model
-------------

========================= ==========================================================
part                      what is modelled
========================= ==========================================================
log                       five records on four pages. Pages 0 to 2 hash to lane 0
                          and page 3 to lane 1. Page 0 comes back after pages 1 and
                          2 have taken both slots, so it is written back and read
                          again
dispatch                  in-order issue, one window credit and ``C`` queue credits
                          spent at issue, a three-word FIFO per lane, the in-transit
                          set filled at FIFO entry and a two-stage delay line after
                          the FIFO
lane                      window of 2 entries retired in order, record queue of 3
                          chunks freed in order, 2 slots, registered report of the
                          oldest entry not done
page port                 one read and one write-back per lane. A write-back is two
                          W bursts without another lane's beats between them, both
                          responses, then the LSN beat and its response
DRAM                      page data and page LSN. A read samples the page when it
                          is answered, anywhere after its AR
core reset                a draining request. Open write bursts finish with their
                          strobes low, owed reads are taken and dropped, then
                          staging, dispatch and lanes are cleared. The host restarts
                          from the ``FLUSH_LSN`` of the last completed flush
flush                     waits for idle, records the last accepted LSN, writes back
                          every dirty slot and keeps the pages resident
========================= ==========================================================

Time is modelled only where a fixed latency matters. One rule is a clock edge
for the FIFO outputs, the lane input register, window allocation, the delay
line, the lane reports and the watermark register. Everything else (apply,
swaps, DRAM, credits) is an asynchronous step, which covers every relative
timing of those events.

Pipeline model
--------------

========================= ==========================================================
part                      what is modelled
========================= ==========================================================
log                       eight records on three pages. Pages 0 and 1 share
                          page-table index 0 and page 2 has index 1. Records 2, 3
                          and 4 have two chunks
window                    3 entries in the states check, pending, applying and
                          done, allocated in the cycle a header is taken
record queue              3 chunks
slot registers            2, each with valid, page, LSN, dirty, swap state and the
                          page to fetch after a write-back
page table                2 entries of valid, tag and page LSN. Power-on contents
                          are valid and wrong, so that the sweep is needed
check                     one cycle after the header, from the registered slots and
                          the table
scheduler                 oldest pending entry with its page resident, all chunks in
                          the queue and no older open entry of its page
apply unit                per beat one read-and-merge cycle and one write cycle
swap engine               victim choice (empty, then clean, then dirty), table write
                          at eviction, write-back, then the read
environment               every cycle the chip may send a word, give a write beat,
                          return a response, give a read beat, request a core reset
                          or request a flush
========================= ==========================================================

The model contains the review cases of *Aegir-LRE design review*:

- R3: records 5, 6 and 7 fill the window while record 5 waits for page 0 to
  be swapped in.
- R4 case A: pages 0 and 1 alias on index 0 and are resident together.
- R4 case B: the environment times the read beats and responses freely, so
  every record is checked in the cycle its page's swap starts or ends on some
  path.
- R5: a core reset may arrive in any cycle, including mid write-back with
  read beats owed.
- R6: the page table starts with wrong valid entries and is swept after every
  reset.
- The partly received record: record 3 (two chunks) waits for a swap while
  record 4 (two chunks) finds its page resident.

Properties
----------

================================== =====================================================
check                              how
================================== =====================================================
one copy of a page                 invariant: no page in two slots, counting a page
                                   that a slot will fetch after its write-back
slot never applied while swapping  assertion at every apply against the port state
                                   (message model) or the slot's swap state
                                   (pipeline model)
DRAM page never claims data        invariant: every DRAM beat holds at least the data
                                   of the records up to the page LSN, and only data of
                                   its own page
slot never claims data             the same invariant for every slot holding a page
replayed pages equal the log       invariant: after the closing flush, every page in
                                   DRAM is exactly the log applied in LSN order, also
                                   after a reset and a restart from ``FLUSH_LSN``
flush covers the accepted records  assertion when a flush ends
order                              assertion at every apply: every older record of the
                                   page in this run is done
watermark                          assertion at every clock: valid whenever a record is
                                   in flight, never above a record in flight, never
                                   lower than before while valid
deadlock                           liveness: from every state the closing flush can
                                   still be reached. The message model also fails on a
                                   state with no enabled rule
unexpected messages                error on a read beat, write credit, write-back done,
                                   header or chunk that no state expects
credits                            error when a header finds no window entry or a chunk
                                   no queue entry, or a credit comes back twice
================================== =====================================================

The data checks allow a beat newer than its page LSN, because a write-back cut
short by a reset leaves new data under the old LSN. Redo deltas overwrite
bytes, so the replay from ``FLUSH_LSN`` rewrites such beats, and the final
check is exact.

A core reset is allowed once per run, and runs with no reset start apart. A
reset that is still allowed would otherwise count as a way out of a deadlock.

Decisions taken in the models
-----------------------------

These are the points where the plan left a choice. The RTL must make the same
choice or show that its own is equivalent.

- A slot keeps the victim's page ID until the write-back is done (the
  ``pp_wdone`` pulse). Only then does it take the new page's ID and send the
  read. A record of the victim page that arrives meanwhile waits for the swap to
  end and then fetches the page again.
- The swap waits for a cycle with no record in the check, not only one with no
  record of the victim page, because the eviction writes the single-port page
  table that the check reads.
- The check takes the LSN from a slot register before the table. A record whose
  page is being read, or which misses the table, is checked again against the
  slot LSN when it starts, and is skipped then if it is not newer.
- The victim is an empty slot, else a clean one, else a dirty one while the
  write-back port is free. A slot under the apply unit or holding a page with an
  open entry is never a victim.
- A flush writes back the dirty slots one at a time, in slot order.
- In a drain, the LSN beat is a new burst. If both data responses return during
  the drain, the LSN beat is not sent and the page keeps its old LSN.
- The watermark and the in-transit set restart at a core reset (valid low).
  The restarted log may carry LSNs below the watermark before the reset.

What the models leave out
-------------------------

- The parser, staging, malformed records and ``ERR_COUNT``. Every record in
  the logs is well formed.
- Byte offsets, the chunk rotation and the 256-beat transfers. A page is two
  beats and a burst is one message.
- AXI handshakes, IDs and read interleaving between lanes. Each lane's reads
  return in order and the port issues both bursts of a page at once.
- In the message model: the page table (a record is checked only when its page
  is resident), the sweep (window credits return at reset release), the
  pipeline timing of the lane, and the spine receive register of the lane
  reports.
- In the pipeline model: other lanes and the shared port. The forwarding in
  the apply unit is not needed at one beat every two cycles and is not
  modelled.
- APB, MBIST (a memory test drains like a core reset and is not modelled
  apart), ``dram_aresetn``, ``DRAM_ERR_COUNT`` and non-OKAY responses.
- Sizes above those in the tables. The window, queue and FIFO sizes are far
  below ``WINDOW_DEPTH`` and 128, so no result here says anything about depth.
- With a window of two, two records of one page never share the message
  model's window, so the order check cannot fail there. It is exercised in the
  pipeline model.

Results
-------

Both runs are from ``make model`` with 4 threads, rumur 2025.02.02 and
``cc -O2 -mcx16``. Neither model found an error.

============== ========= ============ ========== ========= ========
model          states    rules fired  state bits wall time result
============== ========= ============ ========== ========= ========
lre_messages   637,498   1,732,982    312        42 s      no error
lre_pipeline   51,469    138,064      251        5 s       no error
============== ========= ============ ========== ========= ========

A first message model with a separate step for each burst, each response and
each credit return grew past 14 million states in ten minutes without ending.
Merging the steps that no other event can usefully split (both AR bursts, both
R bursts, data and DRAM commit, retire and credit return, read request after a
write-back) brought it to the size above. The W bursts stay separate, so a
reset can still cut a write-back between its two bursts.

Checks seen failing
-------------------

Every check was run once against a private copy of a model in which a rule
was broken on purpose. The copies live in the build directory and are not
committed. Each run stopped with the check named below, and the step count is
the length of its counterexample. Rows that say "the same" break a second
rule, the check that would otherwise fire first, so that the next check is
reached.

======== ===================================================== ========================================== =====
model    broken rule                                           check that fired                           steps
======== ===================================================== ========================================== =====
messages swap target ignores a page being fetched              one copy of a page                         6
messages victim page not counted as held during its write-back page read before its write-back finished   50
messages apply allowed on a slot writing back                  slot applied while its page is on the port 24
messages LSN written with the first data burst                 DRAM page never claims data it lacks       16
messages apply writes only the first chunk                     slot never claims data it lacks            10
messages flush writes back slot 0 only                         flush ended without a record it covers     29
messages the same, with the flush assertion removed            replayed pages equal the log               44
messages delay line one cycle short                            watermark passed a record in flight        4
messages the same, with that assertion removed                 watermark moved backwards                  6
messages no read request after a write-back                    deadlock                                   28
messages reset released without the drain                      read beat with no read open                8
messages credits returned when a record is done                header without a window entry              17
pipeline per-chunk queue credits, start before all chunks      liveness: replay can always complete       73
pipeline start before all chunks, no stall                     beat applied before its chunk arrived      16
pipeline swap target ignores a page being fetched              one copy of a page                         25
pipeline slot under the apply unit may be the victim           slot applied while swapping                45
pipeline LSN written with the first data burst                 DRAM page never claims data it lacks       23
pipeline apply writes only the first beat                      slot never claims data it lacks            17
pipeline no page-table sweep                                   flush ended without a record it covers     8
pipeline the same, with the flush assertion removed            replayed pages equal the log               56
pipeline delay line one cycle short                            watermark passed a record in flight        5
pipeline youngest entry first, no same-page rule               record applied before an older record      46
pipeline credits returned when a record is done                header without a window entry              51
pipeline lane queue smaller than the credits                   chunk without a queue entry                16
pipeline reset without the drain                               read beat with no read open                12
======== ===================================================== ========================================== =====

These checks were not seen failing:

- "page read before its write-back finished" in the pipeline model. With the
  same broken rule, the read needs a clean or empty second slot while the
  victim is written back, which the pipeline model's log never produces.
- "credit returned twice", "chunk without a header", "chunk does not follow its
  header", "write credit with no write-back open" and "write-back done with no
  write-back open". No broken rule was written for them.
- "watermark moved backwards" in the pipeline model. With one lane, the record
  in the gap is the youngest in flight, so the watermark drops to not valid
  instead of jumping. The message model shows the jump.
- The order check in the message model, for the reason given above.

One probe was run that was expected to pass and did: the scheduler may start a
record before all its chunks are in the queue, with the apply unit stalling on
a missing chunk, while dispatch still reserves ``C`` queue credits at the
header. The pipeline model found no error, so the reservation alone prevents
the hang, and the all-chunks rule is not needed for progress in this model.

Findings for the specification
------------------------------

No model found a counterexample to the rules as specified. The broken-rule
runs and the decisions above give these rules, which the specification should
state and the testbench should check:

1. The in-transit set must hold a header's LSN until the cycle in which that
   lane's report register includes the record. One cycle less lets the
   watermark pass the record or fall back (4 and 6 steps in the message
   model). This confirms the one-cycle overlap of ``TRANSIT_CYCLES`` in
   *Aegir-LRE specification*, In-transit set.
2. While a slot writes back its victim, the victim's page must count as
   resident for every new record. Otherwise a record of the victim page swaps
   it into the other slot and reads it from DRAM before the write-back's last
   response (50 steps in the message model). The models do this by keeping
   the victim's page ID in the slot register until ``pp_wdone``.
   *Aegir-LRE interfaces*, Page transfers, only says that a slot is not read
   before its own write-back is done, which does not cover a read into the
   other slot.
3. The hang that the credit rule prevents needs two things: dispatch spending
   queue credits per chunk, and the scheduler starting a record before all its
   chunks have arrived. The queue space is then held by an older record that
   waits for a swap (the queue frees in order), while a younger record holds the
   apply unit (73 steps). *Aegir-LRE specification*, Credits and the hang they
   prevent, says the space is held by younger records, which should read older.
4. The models start a swap only in a cycle in which no record is in the
   check, because both use the single port of the page table. The
   specification names only records of the victim page. This was decided, not
   found by a counterexample, and the RTL must either do the same or arbitrate
   the port in another way.
5. The models clear ``wmark_valid`` at a core reset and check that the
   watermark never moves backwards only between resets, because the restart
   from ``FLUSH_LSN`` carries LSNs below the old watermark. *Aegir-LRE
   interfaces*, Watermark, now states this.
6. The models take ``FLUSH_LSN`` as written when a flush starts. The RTL
   writes it when the flush ends, with ingest stopped throughout, so the
   value is the same, and keeps it through a core reset.
7. A record that misses the page table, or whose page is being read, cannot
   be decided by the check. The models compare it with the slot LSN when it
   starts and skip it there if it is not newer. This too was decided, not
   found.

Each of these is a testbench case: a record of a page whose write-back is in
progress (2), the record 3 and 4 pattern with a full queue (3), a check in the
cycle of an eviction (4), a core reset followed by a replay from ``FLUSH_LSN``
with ``wmark_lsn`` observed across the reset (5, 6), and a record of a page on
its way in whose DRAM page LSN is above it (7).
