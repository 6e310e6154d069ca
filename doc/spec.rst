Aegir-LRE specification
=======================

Aegir-LRE replays one 400G port's redo log into database pages. The log
arrives as 64-byte beats, is cut into records, and each record's delta is
applied to an 8 KB page held in one of four replay lanes. Pages live in DRAM
behind one shared 256-bit AXI4 port and are swapped into a lane on demand. The
watermark output gives the oldest LSN that has left dispatch and is not yet
applied, so the host knows how far the log has been replayed.

The block is built in ASAP7 for 1.0 GHz at the slow corner. It has two levels
of hierarchy.

=========== =========== ================================================ ====================
level       module      instances                                        planned instances
=========== =========== ================================================ ====================
top         lre_top     one, landscape outline of about 5:4              86,078 of its own
partition   lre_lane    u_lane0 (SW, R0), u_lane1 (NW, R0),              26,228 each
                        u_lane2 (SE, MY), u_lane3 (NE, MY)
=========== =========== ================================================ ====================

The plan shares the 122,000 placed instances of the customer's requirements
(*Aegir-LRE partition hand-off sheet*, Function) as above. The implemented
block is far larger. The first placement of the lane had 33,543 cells with a
window of 16 entries, and synthesis of the front end alone gave 59,281 cells.
``WINDOW_DEPTH`` is therefore set to 12 in ``lre_pkg``, the smallest depth
that the requirements accept, because the window moves the lane size most.
Everything seen at the ports and registers, the log record format, the page
hash, the reset behaviour and the lane boundary are fixed in *Aegir-LRE
interfaces* and are not repeated here.

Data flow
---------

A log beat enters at the south edge of the spine, passes the staging buffer
and the record parser, and dispatch sends each record to the lane that its
page ID hashes to. The lane checks the record against its page table, waits
for the page if it is not resident, and merges the delta into the page buffer.
Page transfers leave and enter through the page port at the north edge.

Top units
~~~~~~~~~

============== ============================================================= ===========================
unit           function                                                      main state
============== ============================================================= ===========================
ingest         AXI4-Stream slave, one 512-bit beat a cycle, skid register    2 x 512-bit registers
               at the south edge
staging buffer 8 KB FIFO in two pairs of 64x256 macros. Beat n goes to       128 beats
               pair n mod 2. A pair does one access a cycle, so writes and
               reads alternate pairs and the read wins a collision
record parser  record extraction across beat edges on 8-byte boundaries,     two-beat window, 8-way
               header decode and check, delta cut into page-aligned          aligner, chunk accumulator
               32-byte chunks
dispatch       page hash, one FIFO per lane (two chunk banks of five         lane FIFOs, credits,
               entries and two header entries), window and queue credits     in-transit set of 16
               per lane, in-transit LSN set
page port      AXI4 manager, two 128-beat bursts per page, one transfer      arbiter, address adder,
               per lane and direction, read data broadcast with its ID       write buffer of 10 beats
watermark      minimum of four lane reports and the oldest in-transit LSN,   all-pairs compare, select
               two registered stages at the west side of the spine
crossing bus   two register stages of the fabric bus, south to north         2 x 513 flip-flops
APB slave      register file in the core domain behind a four-phase          configuration, counters
               request and acknowledge bridge from pclk
TAP and MBIST  IEEE 1149.1 TAP, staging-buffer MBIST, start and result of    result register
               the lanes' MBIST
reset control  reset synchronizers, drain sequencer, flush sequencer         drain and flush state
============== ============================================================= ===========================

The parser takes one log beat a cycle while records are 64 bytes or longer and
one record a cycle while they are shorter. Each cycle it can emit one header
and two chunks, and the last chunk of a record is packed beside the first
chunk of the next record. Chunk ``k`` of a record holds the delta bytes that
land in page beat ``offset/32 + k``, not yet rotated.

The LSN check compares a record with the last accepted record, not with the
last record seen. A malformed record is dropped without updating that LSN. In
the log 100, 5, 6 the record 5 is dropped and 6 is dropped too, so the LSNs
that enter the lane FIFOs always increase, which the in-transit set and the
lanes rely on. Likewise one malformed header with a very large LSN cannot
cause every later record to be dropped.

Front-end pipeline
~~~~~~~~~~~~~~~~~~

A record that lies inside one beat taken at ``clk`` edge ``t`` is on
``disp_*`` after edge ``t + 7``, and its lane takes the header, its first
dispatch word, at edge ``t + 8``. Each step below is counted in ``clk`` edges
after ``t``, with the pipeline empty.

===== =====================================================================
edge  step
===== =====================================================================
t     beat into the ingest register
t+1   staging write
t+2   staging read
t+3   macro output registered
t+4   the framer finds the record
t+5   header and chunk words selected
t+6   chunk byte shift, header check and lane queue write, ``transit_valid``
      high from here
t+7   lane send decision, word on ``disp_*``
t+8   word taken by the lane
===== =====================================================================

A record is taken only once the beat holding its last byte has been
accepted. A record whose header came in an earlier beat can leave sooner,
because the framer counts the beats taken at ingest and already holds the
header. With ``t`` the edge that takes the beat holding the last byte, the
lane then takes the header at edge ``t + 5`` at the earliest. The front end
takes one record a cycle while records are shorter than 64 bytes and one
beat a cycle while they are longer. A header sent on ``disp_*`` in
cycle ``d`` keeps its LSN on ``transit_lsn`` through ``d + TRANSIT_CYCLES +
1``.

- Staging gives a collision between a write and a read of one pair to the
  read, where the plan gave it to the write. The parser takes a beat every
  cycle and a lost read is never made up, so under a full staging buffer
  write priority held a hotpage-style log at about 1,800 beats per 1,000
  cycles in simulation of the RTL. The refused write waits in the ingest's
  skid register, and ``log_tready`` is low while that register is in use.
- Each lane FIFO in dispatch has two chunk banks of five entries and two
  header entries (12 words), where the plan estimated eight words. Parser
  slot 0 writes bank 0 and slot 1 writes bank 1, so no write multiplexer is
  needed, and a record's chunks are sent from alternate banks starting at the
  bank of chunk 0. In simulation of the front-end RTL, four entries a bank
  gave 1,636 beats per 1,000 cycles and five gave 2,000.
- ``log_tready`` is a register ANDed with the reset. It falls one cycle after
  ingest is stopped, so one more beat can be taken, and the idle test counts
  that beat.
- ``RECORD_COUNT`` counts a record when its header enters a lane FIFO.
- LSNs leave dispatch strictly increasing for each lane and in acceptance
  order, but not across lanes, because each lane waits only on its own
  credits. The watermark is not affected, because an LSN enters the
  in-transit set when its header enters its lane FIFO.
- A record whose bytes have only partly arrived counts as idle in the
  front end's idle test. Otherwise a flush at the end of a log would wait
  for bytes that never come.

The front end synthesized at 59,281 cells after a first reduction (83,543
before), against the requirements' estimate of 18,000 for the whole top. We estimate that it cannot
go below 35,000 to 40,000 cells without losing the planned throughput, so the
top stays above that estimate. Its planned size is now its synthesis (see Size).

Page port
~~~~~~~~~

The page port moves a page as two 128-beat bursts and keeps the rules of
*Aegir-LRE interfaces*, DRAM port. Inside the spine it works as follows:

- Write beats pass a buffer of 10 entries on their way to W. The port
  reserves an entry for every ``pp_wcredit`` it sends. The buffer covers the
  credit round trip of a lane whose ``pp_wcredit`` to ``pp_wvalid`` latency
  is up to 6 cycles, so W beats can leave every cycle. The lane takes 4.
- The credits of the next write-back wait until every beat of the previous
  page has arrived, so beats of two lanes never meet in the buffer. This
  leaves a gap of about 8 cycles between pages, never inside one.
- Each pair of lanes shares one write-data receive register, multiplexed on
  the lanes' pins, since only the lane that holds the credits sends beats.
  The south pair's register is in the south half of the spine.
- W beats may leave before their AW has been accepted. Beats of a page's
  second burst wait until its AW has been raised.
- The north lanes take read data from the input register, and the south
  lanes get one more register, so the north lanes see a read beat one cycle
  before the south lanes.
- In a drain, every W beat not yet presented goes out with its strobes low,
  the LSN beat of a started LSN burst included. A page's second burst is not
  issued if its AW had not been raised when the drain started.
- The crossing bus data is not clock-gated.

Lane units
~~~~~~~~~~

================ ==================================================================
unit             function
================ ==================================================================
record queue     128 entries of 256 bits in four 128x64 register files, both
                 ports on ``clk``. A ring of delta chunks, freed in order
in-flight window ``WINDOW_DEPTH`` entries (12, see above), allocated in log
                 order in the cycle a header arrives and retired in order. Each
                 holds LSN, page ID, index, offset, length, queue pointer, chunk
                 count, an all-chunks-arrived flag and state (checking, waiting,
                 ready, applying, done). One chunk counter is shared by the
                 window
slot registers   valid, page ID, page LSN, dirty and swapping for each of the two
                 slots. They are the only record of residency, and every window
                 entry's page ID is compared with both slots every cycle
page-table check one 256x128 macro per lane holding valid, page ID tag and page
                 LSN for pages that are not resident
scheduler        picks the record to apply and the page to swap in
apply unit       read, rotate, merge and write of one 32-byte page beat every two
                 cycles, with forwarding of a beat still in the pipeline
page buffer      eight 256x64 macros, four per slot, each slot 256 beats of 256
                 bits (8 KB)
swap engine      write-back of a dirty victim, then the read of the new page
MBIST            March C- on the lane's 13 macros while ``bist_start`` is high
================ ==================================================================

The scheduler starts the oldest window entry that meets all of these:

- its page is resident in a slot that is not swapping,
- no older entry of the same page is still not done, apart from entries
  already handed to the apply unit,
- all of its chunks are already in the record queue.

The exception in the second rule departs from the plan. The apply unit keeps
its records in order and forwards the one beat still in flight, so a younger
record of the same page can follow at once. Without it, back-to-back records
of one page lose 2 cycles each and the hotpage goal could be missed. The
protocol models do not cover this rule, because the pipeline model's scheduler
waits for every older entry of the page and leaves out the forwarding.

The scheduler starts a swap for the oldest waiting entry whose page is in
neither slot. The victim is a slot that holds no open entry and is not
swapping, taken in this order: an empty slot, a clean one, then slot 0. A
clean victim is dropped without a write-back and a dirty one is written back.
Either way the eviction writes the victim's page ID and page LSN to its
page-table entry. The new page is read only after the write-back's last
response has returned.

Records of one page apply in log order. Records of different pages in one lane
can complete out of order, and the window is what lets younger records pass a
page that waits for a swap. Scattered-page replay therefore scales with
``WINDOW_DEPTH``. With 12 entries instead of the planned 16 it is expected to
run at about three quarters of the planned rate, since the requirements state
that a shallower window slows it in proportion.

Lane pipeline
~~~~~~~~~~~~~

Every lane input is registered once at the pin, and ``rst_n`` is retimed by
one more flip-flop inside the lane. For a header on ``disp_*`` in cycle ``d``:

====== ====================================================================
cycle  step
====== ====================================================================
d+2    window entry visible, check entry selected and registered one-hot
d+3    look-up: the entry's fields picked, the page-table macro read, the
       page ID compared with both slots
d+4    the record is in the lane's ``wm_*`` report
d+4    compare: tag, table LSN and both slot LSNs in parallel, then the
       skip select, decision registered
d+5    decision visible
d+6    window state and ``sts_skipped`` updated
====== ====================================================================

The path from the macro to the decision register holds only the compares and
the select. A table hit whose LSN says that the record applies still fetches
the page when the page is not resident. Once a page is resident, every entry
waiting for it is checked again against the slot LSN and skipped then if it
is not newer.

A ready entry whose chunks have all arrived is picked in cycle ``p``, the pick
is registered at ``p+1``, the next-record register is loaded at ``p+2`` and
the current-record register at ``p+3``. The apply unit reads one beat on each
even cycle, reads it out and does the coarse rotation in the next cycle, does
the fine rotation and the merge in the cycle after, and writes the beat 3
cycles after its read. A record of ``C`` beats issues its reads at ``t0`` to
``t0 + 2(C - 1)``, is done at ``t0 + 2C + 2`` and leaves the lane's ``wm_*``
2 cycles later. Only one beat is in flight between a read and its write, and
that beat is forwarded to a later read of the same beat. In simulation of the
RTL with resident pages, a 9-beat record took 17.9 to 18.0 cycles.

The slot LSN and the dirty bit are set when a record is picked, not when it
completes. A skipped record retires only after all of its chunks have
arrived, so that the queue space it returns is really free.

The swap engine takes a slot's new page ID when the swap starts. This departs
from the protocol models, which keep the victim's ID until ``pp_wdone``. It is
safe because the lane has a single swap engine that runs the write-back and
then the read to completion, so a victim page cannot be read back before its
write-back is done. The protocol models do not cover this rule. Write beats
and read beats are timed as follows:

- a ``pp_wcredit`` pulse in cycle ``x`` gives its beat on ``pp_wvalid`` at
  ``x + 4``,
- a read beat at the pin in cycle ``x`` is written to the macro at ``x + 1``
  (``pp_rdata`` passes a 2:1 multiplexer straight into each slot's write
  register),
- after ``pp_rlast`` in cycle ``x`` the slot is resident at ``x + 2`` and
  ``sts_swapin`` is seen at ``x + 3``.

The eviction writes the page-table entry for clean and dirty victims alike. A
pending eviction write holds off new checks for one cycle, so that the write
gets the single port of the macro. A check that reads the table just before
that write can only see an older LSN of the same page, and that gives the
same decision. The protocol models arbitrate the port differently, by starting
a swap only in a cycle with no record in the check.

``disp_wcredit`` pulses 2 cycles after an entry retires, and the entry's
queue credits follow on ``disp_qcredit`` at one a cycle. After a core reset
the lane sweeps its page table for 256 cycles and then returns
``WINDOW_DEPTH`` window credits on consecutive cycles. ``sts_idle`` is low
during the sweep, and ``sts_idle`` and ``sts_clean`` lag the lane state by
about 2 cycles. The lane's memory test sets ``bist_done`` 2,566 cycles after
``bist_start`` rises. ``test_mode`` is not used inside the lane.

Credits and the hang they prevent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch sends a record's header only when it holds one window credit and a
queue credit for each of the record's ``C`` chunks (``C`` is defined in
*Aegir-LRE interfaces*, Dispatch words), and it spends them all at that
moment. Together
with the rule that a record starts only when all of its chunks are in the
queue, this keeps a partly received record out of the apply unit. Without
both, a record could hold the apply unit while the queue space that its last
chunks need is held behind an older record that waits for a swap (the queue
frees its space in order), and the lane would stop.

Page-table check
~~~~~~~~~~~~~~~~

The customer's requirements fix the check at one cycle from the macro's clock
edge to a registered decision (*Aegir-LRE partition hand-off sheet*,
Targets). The record's LSN is compared in parallel against the macro's cached
LSN and against both slot registers, and the result of the resident slot is
selected after the compare.

======================================================= ==========
step at SS, 0.63 V, 100 C                               ps
======================================================= ==========
macro clock-to-output                                   218
wire from the macro's M4 pins to the compare            40
64-bit magnitude compare (32-bit tag match in parallel) 200
hit, residency and skip select, two levels              80
register setup                                          30
setup uncertainty                                       30
total                                                   598
======================================================= ==========

Gate and wire figures are first estimates. The 400 ps left over is the margin
for clock skew at the page-table macro and for detours around the macros. The
path has no timing exception. The address side is a separate cycle: the index
register drives the macro through the test multiplexer in the SRAM wrapper and
must meet the macro's 50 ps setup.

A skipped record is marked done at once. A tag miss fetches the page, and the
page LSN is then taken from its bytes 0 to 7. Residency is kept only in the
slot registers. Kept per page-table index, it would fail for two aliased pages
and for a record checked in the cycle that its page's swap starts or ends.

Ordering protocol
~~~~~~~~~~~~~~~~~

Per-page log order, skipping of old records, slot ownership between apply and
swap, write-before-read on a swap, aliased pages and the watermark are the
block's main job. They are model-checked by the message-level and cycle-level
protocol models (``make model``). What the models cover, what they leave out
and what they found are written up in *Aegir-LRE protocol models*. Two rules
of the RTL are not covered by the models: the same-page pass in the scheduler
and the slot taking the new page ID when its swap starts (Lane pipeline).

Throughput
----------

Each lane applies one 32-byte beat every two cycles (read, merge, write), so
four lanes apply 2 beats a cycle, or 2,000 beats per 1,000 cycles. The
requirement is met only if the parser and dispatch keep up in the hardest
steady case, which is 256-byte deltas at unaligned offsets on resident pages.

================================================= ========================
quantity                                          256-byte unaligned delta
================================================= ========================
page beats touched, ``C``                         9
lane cycles per record (9 beats x 2)              18
records per cycle needed by four lanes            4 / 18 = 0.222
chunks per cycle needed                           0.222 x 9 = 2.0
dispatch words per record (header and chunks)     10
words per cycle per lane bus                      10 / 18 = 0.56
record size in the log (16 + 256 bytes)           272 bytes
log bytes per cycle needed                        0.222 x 272 = 60.4
log bytes per cycle offered                       64
================================================= ========================

The parser's two chunks a cycle are exactly what the lanes need. Without
packing the last chunk of a record beside the first of the next, a 9-chunk
record would take five cycles and the rate would fall to 1,800 beats per 1,000
cycles. The log stream is 94% used in this case. Each lane bus carries one
word a cycle and is 56% used, so the lane FIFOs drain faster than the parser
fills any one of them, and the four buses drain together. The goal of at least
1,900 beats per 1,000 cycles leaves 5% for uneven hashing and the start of the
run.

A page swap moves 8 KB, which is 256 beats of 32 bytes in each direction. A
page is moved as two INCR bursts of 128 beats, because an 8 KB burst would
cross a 4 KB boundary at beat 128. With the interconnect never stalling, the
transfer from first data beat to last takes 256 cycles, which is the goal.
The port carries one read beat and one write beat a cycle for all four lanes
together, so at most one page per 256 cycles enters and one leaves. Replay of
scattered small deltas is bound by this and by ``WINDOW_DEPTH``, not by the
apply rate.

==================================== ==================== ======================
figure printed by the testbench      run                  goal
==================================== ==================== ======================
``FIGURE apply_beats_per_kcycle N``  ``+test=hotpage``    at least 1,900
``FIGURE swap_page_cycles N``        ``+test=workload``   at most 256
==================================== ==================== ======================

Only the hotpage run prints the first figure. It counts from the watermark
passing the warm-up records to the watermark passing the last record.

Watermark
---------

The watermark is the minimum of five values: the four lanes' oldest LSN not
done and the oldest LSN in transit between dispatch and a lane's report. The
customer's requirements allow eight cycles from a lane's apply
(*Aegir-LRE partition hand-off sheet*, Targets). The RTL takes 6, and the
spine's part of 4 cycles from a lane's ``wm_*`` pins to ``wmark_*`` is
asserted exactly.

====================================================== ==========
step                                                   cycles
====================================================== ==========
window entry marked done (last beat written or skip)   0
find-first-not-done over the window, LSN registered    1
lane output register                                   1
spine receive register                                 1
all-pairs compare of the five values, registered       1
select, registered                                     1
output register at the west edge                       1
total                                                  6
====================================================== ==========

The plan allowed a second receive register for the south lanes. The RTL has
none on the watermark path.

A tree over the four lane LSNs and every in-transit LSN would take four
levels of 64-bit compare and select, about 1.9 ns at the slow corner. The all-pairs compare
does the ten compares of one level in parallel and leaves only the select for
the next cycle.

In-transit set
~~~~~~~~~~~~~~

Dispatch records a header's LSN when the header enters a lane FIFO, not when
it leaves. With one FIFO per lane, a record can wait in its FIFO for credits
while younger records of other lanes leave, so a set filled at the FIFO output
would let the watermark pass a waiting record. The LSN is kept until
``TRANSIT_CYCLES`` after the header leaves the FIFO.

============================ ======= ==============================================
constant (``lre_pkg``)       value   reason
============================ ======= ==============================================
``LANE_REPORT_CYCLES``       4       header on the dispatch outputs in cycle d is
                                     in the lane's report from d + 4
``SPINE_REPORT_CYCLES``      2       the report is in the spine's receive register
                                     from d + 5 or d + 6
``TRANSIT_CYCLES``           7       one cycle of overlap, so that no record is
                                     ever outside both the set and a report
============================ ======= ==============================================

LSNs enter the set in increasing order, because the parser emits records in
log order. The oldest valid entry of the set is therefore its minimum, and no
compare tree is needed over the set. The set has 16 entries
(``TRANSIT_DEPTH`` in ``lre_frontend_pkg``), freed in the order they were
filled. The parser holds one credit per entry and takes a new header only
when an entry is free.

The watermark never moves backwards between resets. ``wmark_valid`` is low only
when nothing is in flight anywhere.

Memories
--------

The design has 56 SRAM macros, all behind the ``lre_sram`` and
``lre_regfile_128x64`` wrappers.

================= =================== ======= ===== ============ ============ ==========
use               macro               words   bits  size (um)    area (um2)   per level
================= =================== ======= ===== ============ ============ ==========
staging buffer    fakeram7_64x256     64      256   33.25 x 46.8 1,556        4 in top
record queue      fakeregfile_128x64  128     64    8.36 x 33.6  281          4 per lane
page table        fakeram_256x128     256     128   16.72 x 84.0 1,404        1 per lane
page buffer       fakeram_256x64      256     64    16.72 x 42.0 702          8 per lane
================= =================== ======= ===== ============ ============ ==========

Every macro has its signal pins on its west edge, on M4. A page-table word
uses 97 of its 128 bits (valid, 32-bit tag, 64-bit LSN). The numbering of the
macros in the memory-test result is given in *Aegir-LRE interfaces*, JTAG TAP
and MBIST.

Clocks and modes
----------------

=========== ====== ========== ========== ===============================
clock       port   func       shift      relation
=========== ====== ========== ========== ===============================
core_clk    clk    1.000 ns   10.0 ns
apb_clk     pclk   10.0 ns    10.0 ns    asynchronous to core_clk
jtag_clk    tck    20.0 ns    20.0 ns    asynchronous to both
=========== ====== ========== ========== ===============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Timing is
closed in both modes at SS (0.63 V, 100 C, maximum RC) and FF (0.77 V, 0 C,
minimum RC) with 5% OCV. The lane has ``core_clk`` only.

========================= ======== =============================
ports                     mode     external delay
========================= ======== =============================
``log_*`` in and out      func     400 ps
``xbus_in_*`` in          func     450 ps
``xbus_out_*`` out        func     450 ps
``dram_*`` in and out     func     550 ps
``wmark_*`` out           func     500 ps
``apb_*`` in and out      func     5 ns
========================= ======== =============================

One core clock tree starts at ``clk`` on the south edge at the spine centre
line and runs up a trunk in the spine. Each lane's clock pin is at the middle
of its spine edge and the lane builds its own tree. The top drives the lane
pins early by the lane's insertion delay, so that lane and spine registers
meet at about the same arrival. Skew and insertion delay are measured on the
flat design by our own timing script (``make flat-timing``).

Each lane port meets a register on both sides. Of the 970 ps left after
uncertainty, the spine takes 550 ps (clock-to-output, up to 250 um of
buffered wire and its own setup) and the lane keeps 420 ps from pin to
register. For hold, every lane port counts on no delay from the spine
(minimum 0 ps, as the specification's limits give): a lane input register on
a late leaf, 5% OCV on both clock paths with no common path credited against
the reference pin, 8 ps of hold uncertainty and the flop's hold time ask for
about 58 ps between the pin and the register at FF, which hold repair puts in
with delay cells (``HB1xp67`` to ``HB4xp67``, about 40 ps each at FF for the
largest). Every port, the clock too, is timed as driven by a
``BUFx2_ASAP7_75t_R``, as the limits name. The lane's clock pin therefore
meets a ``BUFx12f`` of its own at the pin (``clkport_clk`` and a number), which drives the
tree. Without it the model drove the wires to the tree's root and to a
delay buffer directly (54 um and 71 um in run lane-12's tree), which in run
lane-10 gave 141 ps of slew at SS on the root and about 100 ps more latency
at every register. The top's own timing with the
lane's views, and flat timing, judge the real paths.

Both levels build their trees the same way (``flow/common/cts_pre.tcl`` and
``cts_post.tcl``):

- The clock pins of the SRAMs and of the lanes are taken off the clock net
  before the tree is built, so that the tree builder balances registers and
  clock gates only.
- The tree builder's delay buffers are removed afterwards. They delay the
  free-running registers to the latency of the clock gates' inputs rather
  than of the registers behind the gates, which left the gated branches about
  75 ps early at FF.
- Each clock domain (the registers behind one clock gate, or the free
  registers behind the root of the register tree) is then delayed to the
  latest domain's mean latency at SS by a chain of small buffers at its entry
  pin (the gate's clock input, or the register tree root's input). In run
  lane-10 the free registers saw the clock at 407.5 ps on average and the
  window entries' gated registers at 482.7 ps; the first balanced tree of the
  fifth pass held the lane's 26 domains within 13 ps at SS and 12 ps at FF.
- At the top, where the lanes' pins could not be driven early enough by the
  lanes' insertion delay, every domain of the top is delayed further until
  they can, with 5 ps to spare.
- Each SRAM clock pin gets its own copy of the tree buffer whose output sees
  the clock nearest to the mean latency of the registers that write the SRAM,
  counting the wire from that buffer to the pin. The copy stands beside the
  buffer that it copies and shares its input net, so that only its output
  wire is long. Most of these registers are behind clock gates, so the
  SRAMs are clocked with the gated branches. This keeps the 50 ps hold time
  of the SRAM inputs at every corner within reach of the hold repair.
- Each lane clock pin at the top gets a copy of the tree buffer whose output
  sees the clock nearest to the mean latency of the top's registers less the
  lane's own mean register latency (written with the lane's views).
- The constraints are then read again with the built tree, since the port
  budgets are measured from the mean register latency, and setup and hold are
  repaired.

Crossings
~~~~~~~~~

====================================== =================================================
crossing                               scheme
====================================== =================================================
``rst_n``, ``dram_aresetn`` to clk     two-flop reset synchronizer
``presetn`` to pclk                    two-flop reset synchronizer
APB request to clk, acknowledge back   four-phase handshake, two-flop synchronizers,
                                       address and data held until the acknowledge
MBIST start, tck to clk                four-phase handshake
MBIST result, clk to tck               DONE synchronized, result held stable while read
====================================== =================================================

The three clocks are declared asynchronous groups. The held data of each
handshake is constrained with a maximum delay of 1.0 ns, so that it settles
well before the synchronized control that samples it. There is no multicycle
path and no false path inside ``core_clk``. In particular the apply unit's
read and write are separate single-cycle steps, not one two-cycle path.

Resets
------

The reset seen at the ports, and what each reset does to the ports and
registers, are given in *Aegir-LRE interfaces*, Reset behaviour. Here we give
the internal sequence. Every flip-flop has a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. The TAP is the
only logic on an asynchronous reset (``trst_n``) and is kept off the scan
chains. The clock-gate wrapper ORs the synchronous reset into the enable, so a
gated register still sees its reset.

================== ======================================================================
source             internal sequence
================== ======================================================================
``dram_aresetn``   After the synchronizer the whole ``clk`` domain is reset at once:
                   page port, drain control, crossing bus, memory-test controller and
                   result, and the core. No drain takes place. This is the power-on
                   reset, and the only reset of the crossing bus and the memory-test
                   result. The core stays in reset for 8 cycles after it is released.
``rst_n``          The synchronized request stops ingest at once. The drain sequencer
                   lets the page port finish every started burst (remaining write beats
                   with all strobes low), issue nothing new and take every read beat and
                   write response still owed. The core reset reaches the lanes at most 2
                   cycles after the last owed response or ready handshake. It then lasts
                   at least 8 cycles, and until ``rst_n`` has been high for two cycles.
memory test        An Update-DR of ``MBIST_CTRL`` with 1 crosses to ``clk`` over a
                   four-phase handshake. The engine drains exactly as for ``rst_n``, the
                   core is held in reset and ``bist_start`` rises to the front end and
                   the lanes. A unit's ``bist_done`` counts only once it has been seen
                   low in this test. When all are done the result register (DONE, FAIL,
                   56 macro bits) is written, ``bist_start`` falls, the core is released
                   a cycle later and the lanes sweep.
``presetn``        APB side of the bridge only.
``trst_n``         TAP only. A running memory test goes on.
================== ======================================================================

The core reset reaches each lane on its ``rst_n`` pin from a flip-flop in the
spine. The minimum of 8 cycles departs from the plan, which held the core
only until ``rst_n`` had risen. A reset released just as its drain ended left
``wmark_valid`` high at an LSN from before the reset, because the lanes'
retimed reset and registered reports had not yet cleared when the spine's
watermark left reset (*Aegir-LRE design review*, R22). The page port's AXI state, the drain sequencer, the top's memory-test
controller and the crossing bus are outside the core reset, because they must
keep running through a drain or a memory test, and the fabric must not be
disturbed. A lane's memory-test controller is cleared by ``bist_start`` low,
not by the core reset that it runs under.

After the core reset is released, each lane sweeps its page table invalid (256
cycles, ``STATUS.SWEEP`` high) and only then returns its ``WINDOW_DEPTH``
window credits. Records can enter staging at once but reach the lanes after
the sweep. Without the sweep, a table entry cached before the reset could hold
a page LSN newer than the page in DRAM, and a record would be wrongly skipped.

Replay after a reset
~~~~~~~~~~~~~~~~~~~~

Dirty pages held in the lanes are lost by every core reset, including the one
under a memory test. The watermark may already have passed the records in
them, so the watermark is not a safe restart point. The host replays from
``FLUSH_LSN`` of the last completed flush. Replaying a record that already
reached DRAM is harmless, because the record is skipped against the page LSN.

Flush
~~~~~

A write of ``CTRL.FLUSH`` runs the following sequence:

#. ingest stops (``log_tready`` low one cycle later),
#. the sequencer waits until staging, parser and dispatch are idle, no record
   is in transit, no lane reports ``wm_valid`` and every lane is idle,
#. every lane gets a ``disp_flush`` pulse and writes back each dirty slot,
   slot 0 first and one at a time, keeping the page resident and clean. The
   lane holds off swaps while the flush is pending, and the flush does not
   write the page table,
#. ``sts_clean`` is ignored for 6 cycles after the pulse, because a lane may
   still show its state from before it. When every lane then reports
   ``sts_clean``, the last accepted LSN is stored in ``FLUSH_LSN``,
   ``FLUSH_DONE`` is set, ``FLUSH_BUSY`` falls and ingest resumes.

``FLUSH_LSN`` is written only when the flush completes, so an abandoned flush
never overwrites the last good restart point. Ingest is stopped throughout,
so the value is the same as when the engine emptied.

With all eight slots dirty the port carries 2,048 write beats, so a flush
takes at least 2,048 cycles plus the interconnect's response time. A page
whose write-back is cut short by a reset never claims an LSN its data lacks,
because the page LSN is written last as its own one-beat burst.

Test
----

The design is full scan. Each lane has 8 chains on ``core_clk``. The top has 8
chains of its own, 7 on ``core_clk`` and 1 on ``apb_clk``, so the top ports
carry 40 chains. Lane ``k`` uses ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``,
and the top's chains use bits 39 to 32. Chains are stitched by placement and
kept apart by clock domain. No chain ends on the first stage of a
synchronizer.

- Shift runs at 100 MHz on ``clk`` and ``pclk`` with ``scan_en`` high.
- Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind ``lre_clock_gate``, with
  the test enable on ``scan_en``, so every gated register shifts.
- With ``test_mode`` high the reset synchronizers are bypassed and the reset
  pins drive the resets directly, so that reset is controllable in test.
- The TAP is not scanned. It is tested through its own pins.

The memory test is March C-, ten accesses per word, so a 256-word macro takes
2,560 cycles. It covers all 56 SRAMs. The staging buffer is tested by the
top's controller in 643 cycles and each lane's 13 macros by the lane's own
controller in 2,566 cycles. The lane's register files run the same sequence
over their 128 words and sit out the upper half of every element. Access to
the macros is through the test port of the SRAM wrappers. The order of the
fail bits is given in *Aegir-LRE interfaces*, JTAG TAP and MBIST.

Size
----

Each level is planned at the cell count of its synthesis from the frozen RTL
(1d7f42f, with the memory-test compare of 8929d9b). The customer's
requirements estimate a lane at about 26,000 instances, the top at about
18,000 of its own, and about 122,000 placed instances in all (*Aegir-LRE
partition hand-off sheet*, Function). The lane meets its estimate with
``WINDOW_DEPTH`` at 12. The top does not, because the front end needs its
lane queues, parser and chunk cut for the hotpage rate. One reduction has
been made, from 113,482 to 84,334 cells (run top-2), and nothing is added or
removed to move either count.

============ ================ ====================== =========
level        estimate         planned (synthesized)  run
============ ================ ====================== =========
lane         about 26,000     26,228                 lane-8
four lanes   about 104,000    104,912                lane-8
top          about 18,000     86,078                 top-9
whole block  about 122,000    190,990                lane-8, top-9
============ ================ ====================== =========

The top's share by unit is taken from the synthesis report of run top-9,
which keeps the larger modules apart. Counts include the buffers that
synthesis inserts.

================ ============================================== ======== =======
unit             modules                                        cells    share
================ ============================================== ======== =======
record parser    framer with its two word decoders (14,012),    28,216   32.8%
                 two chunk cuts (11,916), record check (2,288)
dispatch         four lane FIFOs (23,856), in-transit set       26,743   31.1%
                 (2,887)
page port        AXI4 manager (7,710), write buffer (7,000)     14,710   17.1%
staging buffer   four SRAM wrappers (2,348), MBIST (985)        3,333    3.9%
watermark                                                       3,295    3.8%
ingest                                                          2,752    3.2%
crossing bus                                                    2,054    2.4%
APB registers                                                   1,668    1.9%
top level        TAP, memory-test control, APB bridge, reset    3,307    3.8%
                 and flush control, front-end glue
total                                                           86,078   100%
================ ============================================== ======== =======

The specification's size limit (``cells``) is 90,000 for the top and
52,000 for the lane. Sign-off's ``size`` check holds the synthesized netlist,
buffers and ties aside, to 1.5 times the limit. It is a ceiling against
growth, not a target. On the synthesized top of run top-9 it counts 78,425
cells against at most 135,000 and passes (``signoff run --only size``).

Placement, the clock tree and repair add buffers at both levels. With fill and
taps left out, the routed lane of run lane-8 has 35,361 cells, 9,133 more
than its synthesis, and the routed top of run top-9 has 111,643 cells of its
own, 25,565 more. Of the
top's, 17,486 are hold buffers that the long wires of the SRAM clock copies
made the tree need. The routed block has 4 x 35,361 + 111,643 = 253,087
instances.

Floorplan
---------

The outline of both levels is derived from the placed runs of the frozen
RTL. The first figures of the plan (a lane of 140 x 156 um for 26,000 cells
of 0.14 um2) are kept in ``runs/first_pass.rst``.

Lane
~~~~

========================================== ================================================
item                                       size
========================================== ================================================
macros                                     4 x 281 + 1,404 + 8 x 702 = 8,146 um2
placed cells and taps (run lane-8)         3,749 um2
cells and macros                           11,895 um2
core at 54% utilization                    11,895 / 0.54 = 22,028 um2
core drawn, width 0.9 of height            140.832 x 156.6 um = 22,054 um2 (53.9%)
die, 1.08 um margin                        142.992 x 158.76 um
placed utilization (run lane-10)           54.03% (3,770 um2 of cells and taps)
spine-edge pins                            981 on M4 and M6
========================================== ================================================

Utilization counts cells, taps and macros over the core. The die is 2,648
sites by 588 rows. Its width is a multiple of 0.432 um, so that a mirrored
lane keeps its M4 and M6 pins on the top's tracks. A square lane of the same
area would be 150.6 um on a side and would push the die to an aspect of 1.42,
so the lane keeps a width of 0.9 of its height.

The lane is near-square and taller than wide, so that its spine edge is long
enough for its pins and the stack of two lanes fills the die height. The 981
pins are counted from the lane boundary in *Aegir-LRE interfaces*. On a 156 um
edge, every second track of M4 (48 nm pitch) and M6 (64 nm pitch) gives 1,625
and 1,218 pin sites, so the pins use about a third of them. The rest of that
edge is left for the power straps and for wires that pass to the record queue.

The lane is drawn for R0 with the spine to the east.

- Page-buffer slot 0 is a row of two macro pairs along the north edge and slot
  1 a matching row along the south edge. A pair is 16.72 + 9 + 16.72 = 42.4 um
  wide, so a row is about 86 um wide and 42 um tall.
- The band between the rows is 156 - 2 x 42 = 72 um tall and holds the apply
  and swap logic. The page-port path runs along this band to the spine edge.
- The page table lies against the north edge east of the slot 0 row, and the
  two record-queue pairs lie in the north-east corner by the spine edge, back
  to back with the table, with 9.8 um channels. The ``disp_`` pins sit on M6
  over the queue. Each queue channel carries both macros' write and read data,
  about 270 wires, out to the south. With 6 um channels and the hold buffers
  of the clock tree in, global route overflowed by 689 at their mouths (run
  lane-5, runs/clock_tree.rst).

The plan had the record queue along the spine edge and the page table near
the centre. Together they walled the middle band off from the spine edge, so
the page-port bus crossed them on M6 alone, and the first lane's global route
overflowed by 24,587 (run lane-2). With the page table and queue at the north
end the overflow was 88 (run lane-3, which also had the smaller window).

Macros are placed as MY and R0 pairs whose pin edges face a shared channel of
about 10 um, because every macro has its pins on its west edge. Channels get
placement blockages. The lane routes on M1 to M6.

Top
~~~

=========================================== ================================================
item                                        size
=========================================== ================================================
staging macros                              4 x 1,556 = 6,224 um2, one column 33.25 x 191 um
channel between stacked lanes               10 um (the limit is 12 um)
die height                                  2.3 + 158.76 + 10 + 158.76 + 1.7 = 331.56 um
top cells after the tree, upper figure      18,682 um2 (run top-9, taps in)
spine placeable area needed at 50%          37,364 um2
spine width                                 430.704 - 2 x (2.16 + 142.992) = 140.4 um
spine placeable area                        37,414 um2 (run top-10 floorplan check)
die                                         430.704 x 331.56 um = 142,804 um2
aspect ratio                                1.299
bumps                                       8 x 6 at 50 um pitch, 24 VDD and 24 VSS
=========================================== ================================================

The die height follows from two lanes and their channel. The spine's
placeable area is its width times the core height, less the staging column
and the hard halos of the lanes and macros. The spine must hold the top's own
cells after the tree at no more than half of that area. Run top-9's 18,682
um2 is the upper figure, since it includes about 17,500 hold buffers (1,327
um2) that the long wires of its SRAM clock copies made the tree need. The
widest die within the aspect limit of 1.30 is 997 times 0.432 um, and it
gives 37,414 um2, so the spine is as wide as the aspect allows. The die area
is within the specification's 146,000 um2. At placement in run top-10 the
spine holds 16,036 um2 of cells, 42.9% of its placeable area.

The spine width is set by its vertical wires, not by its cells. Just below
dispatch, about 2,400 wires run north and south.

=========================================== =========
vertical wires below dispatch               count
=========================================== =========
crossing bus                                513
read data                                   256
write data (south pair multiplexed)         256
parser to dispatch                          640
dispatch to the south lanes                 520
control                                     200
total                                       2,385
=========================================== =========

Beside the 33.25 um staging column and its 4 um gaps, 99.2 um of spine gives
2,755 tracks on M3, 2,066 on M5 and 1,550 on M7, 6,371 in all. About two
thirds of them are usable once power straps and pin access are taken out, so
the wires use a little more than half of them. This is the tightest resource
of the design and is judged by the overflow of the top's global route. Over
the column itself only M5 and M7 are free, because the macros block M1 to M4.

- The staging column starts at the south edge with its pins toward the spine
  centre. At 187 um it runs past mid height (163 um).
- Ingest lies beside the column's south end and the parser beside it. Dispatch
  lies at the column's north end, close to mid height and to the four lanes.
- Page port and DRAM registers lie at the north edge. Crossing-bus stage 1 is
  near the south edge and stage 2 near the north edge.
- APB, TAP and watermark lie at the west side of the spine near mid height.

The south and north edges each carry about 1,210 pins (1,029 south, 1,211
north) on the vertical layers M5 and M7. At every second track these layers
give 18.2 pin sites per um, so the north pins need 66 um of edge and fit the
spine width. The top routes on M1 to M7. M8 and M9 carry power only.

The west ports (APB, JTAG, scan, test and watermark, 235 pins) cannot cross
the west lanes, which block M1 to M6, and M7 over the lanes runs north and
south only. They enter through the 10 um channel between the two west lanes on
the horizontal layers M4 and M6. At every second track this channel gives only
182 sites, and even 12 um would give 218, so these pins are placed on every
track of M4 and M6, which gives 364 sites. The first top placement will show
whether they fit.

Power
-----

========= ============================================= ===========================
level     grid                                          connection
========= ============================================= ===========================
lane      M1 and M2 rails, M5 straps every 2.7 um,      fed from the top's M7
          M6 straps every 5.4 um, supply pins on M6
top       M1 and M2 rails, M5 every 2.7 um, M6 every    each bump on every M9 strap
          5.4 um and M7 every 5.4 um in the spine, M7   of its net under its pad,
          every 2.7 um over the lanes, M8 and M9 2 um   five points on each
          straps of alternate nets every 3 um
========= ============================================= ===========================

The grid is sized from the current of the workload run at sign-off, at
0.7 V. The lane draws 69.1 mW (98.7 mA, 4.35 uA/um2) and the whole block
327.8 mW (468 mA). The bumps alternate VDD and VSS at 50 um, so each net has
24 bumps, each of which feeds about 19.5 mA.

============================ ========= ==========================================
path                         budget    grid and estimate
============================ ========= ==========================================
bump into M9 and M8          5 mV      M8 and M9 are two thirds power: 1.2 ohm/sq
                                       for each net against 6.3 ohm/sq in the
                                       first pass. Each bump feeds two or three
                                       straps at five points under its pad.
M7 to the lanes' M6 pins     3 mV      0.544 um every 2.7 um over the lanes, about
                                       1,500 crossings with the M6 pins for each
                                       net, 65 uA each
spine cells to M6            5 mV      M5 every 2.7 um, so a rail meets a via
                                       stack (V2 to V4, about 46 ohm) every 2.7 um
top, at peak                 13.3 mV   1.9% of 0.7 V
lane M6 pins to cells        3.5 mV    0.5% of 0.7 V, as in the spine row below
============================ ========= ==========================================

The drop of both levels is set by the rails and via stacks under a few
cells of high power, not by the straps. In run lane-9 the average drop was
0.12 mV and the worst 7.4 mV, under two 24-times SRAM clock copies (32 uW
each) that shared one rail segment and one via stack. The SRAM clock copies
are now one small buffer for each macro, and the M5 straps every 2.7 um
double the stacks on every rail. M8 and M9 carry power only, M7 over the lanes
carries almost no signals, and the spine's 512-bit streams run under the M7
and M8 straps.

In the lane the straps share M5 and M6 with the ``disp_`` and ``pp_`` buses
that leave the spine edge on M4 and M6. The M5 straps take 12% of the M5
tracks and the M6 straps 14% of the M6 tracks. In the spine the M5 straps take
12% of M5 and the M7 straps 14% of M7.

Static IR drop
~~~~~~~~~~~~~~

The customer's requirements limit static IR drop to 3% per rail at 1.25 times
peak power, on the routed database. Static drop is proportional to current,
and at a fixed supply voltage current is proportional to power, so the limit is
3% / 1.25 = 2.4% at peak power. The drops of the two levels add along the path
from bump to cell, so the 2.4% is shared out.

============ =============== ================= ===================
level        share at peak   at 0.63 V, peak   at 1.25 times peak
============ =============== ================= ===================
lane         0.5%            3.2 mV            3.9 mV
top          1.9%            12.0 mV           15.0 mV
total        2.4%            15.1 mV           18.9 mV (3.0%)
============ =============== ================= ===================

The top takes the larger share because it carries the whole die's current from
48 bumps through the M9 to M7 straps and the via stacks into every lane. Inside
a lane the current enters through M6 pins spread over its whole area, so the
path to a cell is one strap pitch and a rail. Each lane lies under about 9
bump sites (140 x 156 um at a 50 um pitch), so about four of each rail are
directly above it.

Peak load is the testbench's ``+test=workload`` run, in which all four lanes
apply and swap small scattered deltas. Sign-off measures the drop at that
run's power against the shares above. Our IR maps are drawn at 1.25 times that
power.

SRAM power
~~~~~~~~~~

The SRAM models carry no power, so the estimates of the customer's
requirements (*Aegir-LRE partition hand-off sheet*, Power) are added per
macro, with every macro taken as active.

==================== ======= ============ ============
macro                count   mW each      mW
==================== ======= ============ ============
fakeram7_64x256      4       2.5          10.0
fakeregfile_128x64   16      1.2          19.2
fakeram_256x128      4       2.0          8.0
fakeram_256x64       32      1.2          38.4
total                56                   75.6
==================== ======= ============ ============

A lane's macros take 16.4 mW and the top's 10.0 mW. The power of the logic is
measured by sign-off on the routed netlists with the workload's activity. It
has not been measured yet.

Targets
-------

=============================== ======================================== ==============================================
target                          limit                                    measured by
=============================== ======================================== ==============================================
setup and hold                  met in func and shift, SS and FF         sign-off timing at each level, with extracted
                                                                         parasitics and 5% OCV, and our flat timing of
                                                                         the top with four lanes
SLVT cells                      at most 28% of instances, fill, taps     our script on the final netlists
                                and decap left out
static IR drop                  3% per rail at 1.25 times peak,          sign-off IR at each level on the workload run's
                                0.5% lane and 1.9% top at peak           power, and our IR maps
page-table check                one cycle                                lane assertion that the decision is registered
                                                                         one cycle after the read, and timing closed
                                                                         with no exception on the path
watermark latency               at most 8 cycles after an apply          assertions in the lane and the top, in every
                                                                         bench run
memory test and TAP             56 SRAMs, passing on the final netlist   ``+test=mbist`` in gate-level simulation, and
                                                                         ``+test=mbist_fault`` with faulty macros,
                                                                         ``+test=mbist_again`` for a second test
lane utilization                54% at RTL freeze                        our placement check
apply rate                      at least 1,900 beats per 1,000 cycles    ``FIGURE apply_beats_per_kcycle``,
                                                                         ``+test=hotpage``
page transfer                   at most 256 cycles                       ``FIGURE swap_page_cycles``, ``+test=workload``
placed instances                about 122,000                            placed count, with ``WINDOW_DEPTH`` already
                                                                         at its smallest accepted value (12)
=============================== ======================================== ==============================================

Results against these targets are kept with the runs in ``runs/``. None is
claimed here.
