Aegir-LRE integration notes
===========================

Aegir-LRE is delivered as one hard block, ``lre_top``, of 430.704 x 331.56 um
in ASAP7, built for 1.0 GHz at the slow corner. It contains four hardened
replay lanes (``lre_lane``, 142.992 x 158.76 um each), two either side of a
north-south spine, and 56 SRAMs. It takes one 400G port's redo log from the
transport block, applies the records to 8 KB pages that it swaps in and out of
DRAM through an AXI4 manager port, and reports a watermark to the host. The
engine for the other port is a second instance of the same block.

The ports, registers, log format and reset behaviour are specified in
*Aegir-LRE interfaces*, and the design, its budgets and its floorplan in
*Aegir-LRE specification*. These notes give what the chip needs to place,
connect, clock, reset, test and power the block.

The block is not signed off (Known limits). Every figure measured on a layout
names its run. The lane at the current outline passes its own whole
sign-off in run lane-18 (*Tenth pass*: SIGNOFF PASS, setup +15.7 ps at SS,
hold +2.2 ps at FF). Runs lane-8 and top-9 are the last whose top went
through routing and the whole sign-off run, at the previous outline of
406.944 x 326.16 um; at the current outline the top has reached global
route (top-16) and no top detailed route has converged.

Outline
-------

The outline is set in ``flow/lre_top/config.mk`` and
``flow/lre_lane/config.mk``, and the lanes are placed by
``flow/lre_top/macros.tcl``. Coordinates are in um from the block's lower
left corner.

=========================== ==============================================
item                        value
=========================== ==============================================
die                         430.704 x 331.56 um, 142,804 um2, aspect 1.299
core                        x 1.08 to 429.624, y 1.08 to 330.48
lane                        142.992 x 158.76 um
spine                       x 145.152 to 285.552 (140.4 um)
channel between the lanes   y 161.064 to 171.072 (10.008 um)
=========================== ==============================================

========== ====== ============ ==================== ====================
instance   place  orientation  lower left           upper right
========== ====== ============ ==================== ====================
u_lane0    SW     R0           2.160, 2.304         145.152, 161.064
u_lane1    NW     R0           2.160, 171.072       145.152, 329.832
u_lane2    SE     MY           285.552, 2.304       428.544, 161.064
u_lane3    NE     MY           285.552, 171.072     428.544, 329.832
========== ====== ============ ==================== ====================

The top routes signals on M2 to M7, and M8 and M9 carry power only. The
block's abstract obstructs the whole die on every layer that the block
occupies, so the chip routes nothing across it.

Pins
----

All 2,476 signal ports lie on the south, north and west edges, and the east
edge has none. The block has no supply pins (Power). The counts are taken
from the port list of ``rtl/top/lre_top.sv``, and the positions follow from
the formulas of ``flow/lre_top/pins.tcl`` with the current outline. The
floorplan database of run top-10 has every group below at these counts,
layers and ranges.

===== ================= ========================================= =========== ============ ======================
edge  group             ports                                     pins        layers       range (um)
===== ================= ========================================= =========== ============ ======================
south log stream        ``log_tvalid``, ``log_tready``,           514 (513    M5 315,      x 147.180 to 213.228
                        ``log_tdata[511:0]``                      in, 1 out)  M7 199
south core clock        ``clk``                                   1 in        M5           x 215.340
south core reset        ``rst_n``                                 1 in        M5           x 216.348
south crossing bus in   ``xbus_in_valid``, ``xbus_in_data``       513 in      M5 285,      x 217.356 to 283.408
                                                                              M7 228
north DRAM port         ``dram_*``, ``dram_aresetn`` included     699 (275    M5 400,      x 147.180 to 214.284
                                                                  in, 424     M7 299
                                                                  out)
north crossing bus out  ``xbus_out_valid``, ``xbus_out_data``     513 out     M5 294,      x 216.396 to 283.408
                                                                              M7 219
west  APB               ``pclk``, ``presetn``, ``apb_*``          83 (49 in,  M4 48, M6 35 y 161.388 to 164.652
                                                                  34 out)
west  watermark         ``wmark_valid``, ``wmark_lsn[63:0]``      65 out      M4 34, M6 31 y 164.688 to 167.244
west  JTAG              ``tck``, ``tms``, ``tdi``, ``tdo``,       5 (4 in,    M4 2, M6 3   y 167.292 to 167.440
                        ``trst_n``                                1 out)
west  test              ``scan_en``, ``test_mode``,               82 (42 in,  M4 47, M6 35 y 167.484 to 170.704
                        ``scan_in[39:0]``, ``scan_out[39:0]``     40 out)
===== ================= ========================================= =========== ============ ======================

The south edge carries 1,029 pins, the north edge 1,212 and the west edge 235.

- South and north pins stand on every second track of M5 (0.096 um) and M7
  (0.128 um) across the spine. The log stream and the DRAM port take the
  west half of the spine from 2 um inside its edge, and the crossing bus the
  east half. Each group is spread evenly over the slots of its range, so the
  two layers alternate along the edge.
- ``clk`` and ``rst_n`` are on M5 at the spine centre line (x = 215.352), on
  the nearest tracks, with ``rst_n`` 1 um to the east.
- The west pins enter through the channel between the two west lanes,
  because the lanes block the rest of that edge. They stand on every track of
  M4 (0.048 um) and M6 (0.064 um), which gives 342 slots in the middle 9.4 um
  of the channel.
- Inside a group the pins follow the order of the names above, each bus with
  its bits ascending (the DRAM port in alphabetical order of its signals),
  from west to east on the south and north edges and from south to north on
  the west edge. The hand-off LEF gives each pin's shape.
- Every pin is 0.24 um deep from the die edge, 0.024 um wide on M4 and M5 and
  0.032 um wide on M6 and M7.

Clocks and port budgets
-----------------------

========== ====== ========== ========== ==================================================
clock      port   func       shift      relation
========== ====== ========== ========== ==================================================
core_clk   clk    1.0 GHz    100 MHz    core clock of the whole block and the lanes
apb_clk    pclk   100 MHz    100 MHz    asynchronous to ``clk`` in func, in phase with it
                                        in shift
jtag_clk   tck    50 MHz     50 MHz     asynchronous to both in every mode
========== ====== ========== ========== ==================================================

In functional mode every crossing between the clocks goes through a two-flop
synchronizer or a four-phase handshake inside the block, so no phase or
frequency relation is needed. In shift mode the tester drives ``clk`` and
``pclk`` in phase, with their rising edges together at the pins, and the two
are timed as one synchronous group. Any skew between those edges at the pins
comes out of the margin of the paths between them (*Aegir-LRE interfaces*,
Scan). Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock,
with 5% OCV and 10% on the SRAM arcs, whose models have a typical view only.

The external delays of ``flow/lre_top/func.sdc`` and
``flow/lre_top/shift.sdc`` are these. Each is the maximum, and every minimum
is 0.

=========================================== ========= ========== =========== ===========
ports                                       clock     input ps   output ps   modes
=========================================== ========= ========== =========== ===========
``log_tvalid``, ``log_tdata`` in,           core_clk  400        400         func, shift
``log_tready`` out
``xbus_in_*``, ``xbus_out_*``               core_clk  450        450         func, shift
``dram_*`` but ``dram_aresetn``             core_clk  550        550         func, shift
``wmark_*``                                 core_clk             500         func, shift
``apb_*``                                   apb_clk   5,000      5,000       func, shift
``tms``, ``tdi`` in, ``tdo`` out            jtag_clk  4,000      4,000       func, shift
``scan_in[38:0]``, ``scan_out[38:0]``       core_clk  200        200         func
``scan_in[39]``, ``scan_out[39]``           apb_clk   5,000      5,000       func
``scan_en``, ``scan_in[38:0]``,             core_clk  3,000      3,000       shift
``scan_out[38:0]``
``scan_in[39]``, ``scan_out[39]``           apb_clk   3,000      3,000       shift
=========================================== ========= ========== =========== ===========

- ``tdo`` leaves on the falling edge of ``tck`` and is taken on the next
  rising edge.
- ``scan_en`` and ``test_mode`` are held at 0 in functional mode, and
  ``test_mode`` at 1 in shift mode.
- ``rst_n``, ``dram_aresetn``, ``presetn`` and ``trst_n`` are asynchronous.
  Their arrival is bounded to 1 ns from the pin in both modes, and they have
  no hold check.
- Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a
  10 fF load.

A budget is counted from the clock edge at the block's register nearest the
mean register clock arrival at each corner, as sign-off counts its port
budgets. An input with 400 ps must therefore reach the pin no later than
400 ps after the clock edge reaches the block's registers, and an output with
400 ps is valid at the pin at least 400 ps before the next such edge. The
chip keeps the rest of each cycle for its side, with the registers that face
the block clocked at about the block's mean register latency. The Liberty
views carry the latency in every arc, so the chip's timing from them needs no
figure of the next table.

The latency is measured on the routed top, and the fourth pass has not routed
the top yet. The last measured figures are those of run top-9 at the previous
outline, and the fourth pass will change them.

============================================== ============ ========== =======================================
figure (from the ``clk`` pin)                  SS           FF         run and stage
============================================== ============ ========== =======================================
mean clock latency of the top's registers      473.7 ps     315.8 ps   top-9 with four lane-8 lanes, routed,
                                                                       flat timing
mean clock latency of the lanes' registers     480.5 ps     323.3 ps   the same
port register furthest from the mean           383.6 ps                top-9, routed, sign-off
                                               (90.2 ps
                                               early)
mean clock latency of the top's registers      432.3 ps                top-9, clock tree
============================================== ============ ========== =======================================

The port register furthest from the mean is the crossing bus's output
register ``u_xbus/out_data[118]``. In run top-9, 1,315 of the 2,853 port
registers lay more than 50 ps from the mean at SS, against the
specification's limit of 50 ps (Known limits).

Lane insertion delay
~~~~~~~~~~~~~~~~~~~~

Each lane builds its own tree from its ``clk`` pin at the middle of its spine
edge. The top drives each lane's pin early by the lane's mean register latency
at SS, read from the lane's views after its tree
(``build/flow/lre_lane/cts_views/lre_lane_insertion_ps.txt``), so that lane
and spine registers see the clock at about the same time.

========================================= ========= =========================================================
figure at SS (from the lane's ``clk``)    value     run and stage
========================================= ========= =========================================================
lane's mean register latency              359 ps    lane-10, clock tree, placement parasitics
lane's mean register latency              245 ps    lane-8, clock tree (the figure that top-9's tree used)
lane's mean register latency              227 ps    lane-8, routed, extracted parasitics
========================================= ========= =========================================================

Although the routed lane-8 came out 18 ps below the figure that the top's tree
used, the lanes' registers in top-9 saw the clock 6.8 ps after the top's on
average (table above). Only a rebuild of the block or flat timing needs these
figures, since the chip times ``lre_top`` from its own Liberty.

Resets and power-up
-------------------

The block has four reset inputs, all active low and asynchronous at the pin.
Every flip-flop has a synchronous reset or none, so the clock of a domain
must run while its reset is low. With ``test_mode`` high the synchronizers are
bypassed and each pin drives its reset directly.

================ ====== ===================== ======================== ==========================================
reset            domain synchronizer          minimum low              resets
================ ====== ===================== ======================== ==========================================
``dram_aresetn`` clk    two flip-flops        4 ``clk`` cycles         the whole ``clk`` domain at once, with no
                                                                       drain: page port, drain control, crossing
                                                                       bus, memory-test controller and result,
                                                                       and the core
``rst_n``        clk    two flip-flops        4 ``clk`` cycles         the core, after a drain of the page port
``presetn``      pclk   two flip-flops        two rising ``pclk``      the APB side of the bridge
                                              edges
``trst_n``       tck    none, asynchronous                             the TAP (instruction register to IDCODE)
================ ====== ===================== ======================== ==========================================

The core covers staging, parser, dispatch, the lanes and the watermark, and
a core reset also clears the register file's counters and ``STATUS``. A
memory test started from the TAP resets the core too (Scan and memory test).

At power-up, with ``clk`` and ``pclk`` running:

#. ``dram_aresetn`` is held low for at least 4 ``clk`` cycles, together with
   the DRAM interconnect's own reset. It is the only reset that clears the
   page port without a drain, and a draining ``rst_n`` alone would wait on
   page-port state that is undefined at power-up.
#. ``rst_n`` is released with ``dram_aresetn`` or later. The core leaves
   reset two cycles after ``rst_n`` is high, and no earlier than 8 cycles
   after ``dram_aresetn`` was released. Each lane then sweeps its page table
   for 256 cycles (``STATUS.SWEEP``). Log beats are taken into staging during
   the sweep, and records are applied after it.
#. ``presetn`` and ``trst_n`` are released in any order relative to the core
   resets. The TAP starts with IDCODE selected.
#. The host writes ``PAGE_BASE_LO`` and ``PAGE_BASE_HI`` before it sends log
   data. APB accesses made while the core is still in reset end with
   ``apb_pslverr`` and have no effect.

Every AXI valid, ``xbus_out_valid`` and ``log_tready`` are low from the
second ``clk`` edge after ``dram_aresetn`` falls, not in the same cycle,
because the reset is synchronized. AXI4 asks for the valids to be low during
reset, so the interconnect is reset from the same source.

Later resets
~~~~~~~~~~~~

================ ==========================================================================
reset            seen at the ports
================ ==========================================================================
``dram_aresetn`` as at power-up, with no drain
``rst_n``        ``log_tready`` is low from the second ``clk`` edge, and the page port
                 drains (*Aegir-LRE interfaces*, Reset behaviour). The core reset
                 follows at most 2 cycles after the last owed response or ready
                 handshake, lasts at least 8 cycles and ends two cycles after ``rst_n``
                 rises at the earliest
memory test      as ``rst_n``, with the core held in reset until the test has ended
``presetn``      an APB access in progress is abandoned (*Aegir-LRE interfaces*, Reset
                 behaviour). The core registers keep their values
``trst_n``       none. A running memory test goes on
================ ==========================================================================

``rst_n`` alone is the normal way to reset the engine, since it completes every
AXI burst that has started. Everything in the core is cleared by it,
including the counters, ``STATUS`` and the watermark (``wmark_valid`` low,
``wmark_lsn`` 0). The state below survives a core reset as shown.

====================================== ============================= ==================
state                                  kept through                  cleared by
====================================== ============================= ==================
``PAGE_BASE``, ``FLUSH_LSN``           ``rst_n``, memory test        ``dram_aresetn``
memory-test result (``MBIST_STAT``)    ``rst_n``                     ``dram_aresetn``,
                                                                     next test's
                                                                     start
crossing bus                           ``rst_n``, memory test        ``dram_aresetn``
page port AXI state                    ``rst_n``, memory test        ``dram_aresetn``
APB side of the bridge                 every core reset              ``presetn``
TAP                                    every core reset              ``trst_n``
====================================== ============================= ==================

An APB access that meets a core reset ends either with ``apb_pslverr`` and
no effect, or normally with its effect, depending on when ``rst_n`` falls
(*Aegir-LRE interfaces*, Reset behaviour). After either side's reset the core
side takes a new request only once it has seen the request low.

Replay after a reset
~~~~~~~~~~~~~~~~~~~~

Any core reset (``rst_n``, ``dram_aresetn`` or a memory test) loses the dirty
pages held in the lanes, and the watermark may already have passed the
records in them. The host must therefore restart the replay from
``FLUSH_LSN`` of the last completed flush, not from the watermark. After
``dram_aresetn`` the host restarts from its own record of the last flush,
because ``FLUSH_LSN`` is cleared. A replayed record that already reached DRAM
is skipped against its page LSN.

The watermark never moves backwards between resets. After a restart it
follows the replayed records and can be lower than before the reset.

Flush before power-down
~~~~~~~~~~~~~~~~~~~~~~~

Before the block is powered down or reset, the host makes DRAM hold every
record:

#. stop the log stream (``log_tvalid`` low),
#. write 1 to ``CTRL.FLUSH``,
#. wait for ``STATUS.FLUSH_DONE``,
#. read ``FLUSH_LSN_LO`` and ``FLUSH_LSN_HI``.

Ingest resumes by itself after the flush, so the stream is stopped first.
The beats that ingest can still take after the write are given in
*Aegir-LRE interfaces*, Flush. A record whose bytes
have only partly arrived does not hold up the flush and is not covered by
``FLUSH_LSN``. With all eight slots dirty a flush takes at least 2,048 cycles
plus the interconnect's response time (*Aegir-LRE specification*, Flush). A
core reset or a memory test abandons a running flush and leaves
``FLUSH_LSN`` at the last completed one.

DRAM port
---------

Page ``p`` lies at ``PAGE_BASE + p * 8192``. Bytes 0 to 7 of every page hold
its page LSN, little-endian, and DRAM must hold a valid page LSN for every
page that the log names before the replay starts (0 for a page never written).

=============== ========== ========================= ======= ====== =====================
transfer        channels   bursts                    len     size   write strobes
=============== ========== ========================= ======= ====== =====================
page read       AR, R      two, at the page address  127     5
                           and 4 KB above
page write-back AW, W, B   two, with their 256 data  127     5      bytes 0 to 7 masked
                           beats contiguous on W                    on the first beat
page LSN        AW, W, B   one, at the page address  0       5      ``32'h0000_00FF``
                           after both write-back
                           responses
drain           W          the rest of a started                    all zero
                           burst, after ``rst_n``
=============== ========== ========================= ======= ====== =====================

Every burst is INCR and never crosses a 4 KB boundary. The ordering that the
interconnect can rely on, the ordering that it must keep, and when
``dram_rready`` and ``dram_bready`` are high, are given in *Aegir-LRE
interfaces*, DRAM port. In short:

- A lane uses ID ``{2'b00, lane}`` for reads and writes, and has at most one
  page read and one write-back in flight. The block therefore has at most
  eight read bursts and eight write bursts outstanding.
- Read data of different IDs may interleave, and write responses of
  different IDs may return in any order.
- A page is never read back before its write-back's last response has
  returned.

A response other than OKAY is counted in ``DRAM_ERR_COUNT`` and the transfer
is taken as done. The host must check that counter.

Crossing bus
------------

``xbus_out`` repeats ``xbus_in`` two ``clk`` cycles later, with no
back-pressure. Only ``dram_aresetn`` clears the bus, and a core reset, a flush
or a memory test does not touch it. The outputs around ``dram_aresetn`` are
given in *Aegir-LRE interfaces*, Crossing bus.

Scan and memory test
--------------------

The block is full scan, with 40 chains at the top ports: 8 in each lane on
``clk`` and 8 in the top, 7 on ``clk`` and 1 on ``pclk``.

================== ====================== ======== ======== ==========
chains             ports                  clock    flops    scan_out
================== ====================== ======== ======== ==========
lane ``k``, 0-6    ``scan_in[8k+6:8k]``   ``clk``  543      inverted
lane ``k``, 7      ``scan_in[8k+7]``      ``clk``  541      inverted
top, 32-37         ``scan_in[37:32]``     ``clk``  3,746    true
top, 38            ``scan_in[38]``        ``clk``  3,741    inverted
top, 39            ``scan_in[39]``        ``pclk`` 89       inverted
================== ====================== ======== ======== ==========

Lane ``k`` (0 to 3) is ``u_lane0`` to ``u_lane3``, whose scan ports are
wired straight to the top's, and ``scan_out`` uses the same bit numbers. The
lengths are those that the flow printed when it stitched the chains of runs
lane-10 and top-10 (``[INFO FLW-0902]`` in the global-placement log of each
level), and they equal those of lane-8 and top-9. The lanes hold 4 x 4,342
scan flops and the top 26,306, 43,674 in all. A full scan load takes 3,746
shift cycles, 37.5 us at 100 MHz, set by the top's chains.

A chain is inverted when ``scan_out`` gives the complement of the bit shifted
in. Every link runs from a flop's QN to the next flop's SI, so a chain inverts
when its length is odd. ``make scan-shift`` shifted every chain at these
lengths and polarities through the final netlists of runs lane-8 and top-9
(*Scan shift through every chain*, Results on the final netlists of lane-8
and top-9). It has not run on lane-10 or top-10.

The chains are stitched after global placement by
``flow/common/scan_stitch.tcl``, in an order set by location:

- The flops of one clock are sorted by height and cut into bands of equal
  count, one band a chain, from the north (chain 0 of a lane and chain 32 of
  the top are the northernmost). Chain 39 holds every ``pclk`` flop of the
  top.
- Each band is walked as a serpentine of four tracks that starts and ends on
  the side of the ports, the spine edge in a lane and the west side in the
  top.
- Inside a track the flops behind one clock gate follow each other, placed
  at their mean position among the free-running flops.
- A chain never ends on the first stage of a synchronizer. Such a flop is
  moved to the start of its chain.

No chain changes clock, so the chains have no lock-up latches. The TAP's 88
flops are not on the chains.

For shift the tester holds ``test_mode`` high for the whole scan test, so
that the reset pins drive the resets directly, and sets ``scan_en`` high. It
drives ``clk`` and ``pclk`` in phase at 100 MHz. Capture cycles are timed at
the same 10 ns period, so capture is not at speed. Clock gates take their test
enable from ``scan_en``, so every gated flop shifts. ``tck`` is asynchronous
and takes no part in scan. Every output but ``tdo`` is driven from flops on
the chains and changes during shift, the AXI valids and ``xbus_out_valid``
included, so the interconnect, the fabric and the host must ignore the block
while ``test_mode`` is high.

TAP and memory test
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. A TAP reset, by ``trst_n`` or by the state machine, selects IDCODE.
Data registers shift in at their top bit and out from bit 0. ``tdo`` changes
on the falling edge of ``tck`` and is driven low outside Shift-IR and
Shift-DR, since it has no three-state output.

=========== ====== ======= ==================================== =====================
instruction code   DR bits captured                             at Update-DR
=========== ====== ======= ==================================== =====================
IDCODE      0001   32      0x1C0DE4E7
MBIST_CTRL  1000   1       0                                    1 starts a memory test
MBIST_STAT  1001   58      DONE (bit 0), FAIL (bit 1) and the
                           failing macros (bits 57:2) once DONE
                           is set, all zero before
BYPASS      1111   1       0
=========== ====== ======= ==================================== =====================

Every code not listed selects BYPASS. The memory test covers all 56 SRAMs and
is run through the TAP, with ``tck`` running throughout:

#. shift ``1000`` into the instruction register (MBIST_CTRL) and pass
   Update-IR,
#. shift a single 1 into the data register and pass Update-DR, which starts
   the test,
#. load ``1001`` (MBIST_STAT) and capture and shift its 58 bits until DONE,
   the first bit out, is 1,
#. read FAIL (bit 1). Bit ``2 + m`` is set when macro ``m`` failed, numbered
   as in *Aegir-LRE interfaces*, JTAG TAP and MBIST.

The start crosses to ``clk`` over a four-phase handshake that the TAP
completes on ``tck``. Meanwhile the core:

- drains as for ``rst_n``, so ingest stops, started bursts finish and owed
  responses are taken,
- is held in reset while March C- runs on every macro, the staging buffer's
  four in 643 cycles and each lane's 13 in 2,566 cycles, all at once,
- is released a cycle after the last unit has finished, and each lane then
  sweeps its page table for 256 cycles.

With the drain and the JTAG polling, a test took about 3,780 ``clk`` cycles in
simulation of the RTL. While it runs, APB accesses end with ``apb_pslverr``
and a second start is ignored. A start that arrives while ``rst_n`` holds the
core in reset runs, and the core then stays in reset until ``rst_n`` rises.
When the result is cleared, and what ``dram_aresetn`` does to a test, are
given in *Aegir-LRE interfaces*, JTAG TAP and MBIST. The dirty pages in the
lanes are lost, so the replay restarts from ``FLUSH_LSN`` (Replay after a
reset). The bench's ``+test=mbist`` run passes
on the RTL and in every gate-level run of the synthesized and final netlists
of lane-8 and top-9.

The macro models in ``sim/`` force stuck bits into the read data of the
macros that ``+sram_fault=MACRO:BIT:VALUE[,MACRO:BIT:VALUE...]`` names, with
MACRO numbered as in MBIST_STAT. Without the plusarg they return the stored
word. ``+sram_fault_ns=FROM:TO`` holds the stuck bits only from FROM to TO ns
of the run. The bench's ``+test=mbist_fault`` run makes 15 macros faulty and
expects FAIL and exactly their bits (*Bench bring-up and mutants*, Faulty
macros). ``+test=mbist_again`` starts a second test while page reads are
owed, fails on any capture of DONE before the drain and the lanes' test can
have ended, and expects FAIL and exactly the bit of a macro that is faulty in
that test alone (*Second memory test*).

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF). The grids are built by ``flow/lre_lane/pdn.tcl`` and
``flow/lre_top/pdn.tcl``. M5, M7 and M9 run north and south, and M6 and M8
east and west. The pitch below is that of one net. The VDD and VSS straps of
a layer stand in pairs with the gap given. On M1 and M2 the nets alternate
from row to row, and on M8 and M9 every 3 um.

====== ======== ======== ======== ======== ==============================================
level  layer    width    pitch    gap      use
====== ======== ======== ======== ======== ==============================================
lane   M1, M2   0.018 um 0.54 um           cell rails
lane   M5       0.12 um  2.7 um   0.072 um straps over the core and onto the SRAMs' M4
                                           bars
lane   M6       0.288 um 5.4 um   0.096 um straps, which are also the lane's supply pins
top    M1, M2   0.018 um 0.54 um           cell rails in the spine
top    M5       0.12 um  2.7 um   0.072 um straps in the spine and onto the staging
                                           SRAMs
top    M6       0.288 um 5.4 um   0.096 um straps in the spine
top    M7       0.288 um 5.4 um   0.096 um straps over the spine
top    M7       0.544 um 2.7 um   0.8 um   straps over the lanes, joined to every M6 pin
top    M8       2.0 um   6.0 um   1.0 um   whole die, power only
top    M9       2.0 um   6.0 um   1.0 um   whole die, power only, where the bumps feed
====== ======== ======== ======== ======== ==============================================

Each lane has 30 VDD and 30 VSS pins on M6, bars of 0.288 x 140.832 um across
its core, one of each net every 5.4 um (the abstract of run lane-10 after its
tree). The top joins them from its M7 straps, and the chip never connects to
a lane directly.

The top has no supply pins and its layout holds no bump or pad. The grid is
designed for the chip's bump array at 50 um pitch over the whole outline,
which ``flow/lre_top/bumps.tcl`` places as 8 columns by 6 rows centred on the
die, VDD where column plus row is even (column 0 at the west, row 0 at the
south). For the current die the bump centres are these:

========== ======== ======== ========= ========= ========= ========= ========= =========
y \\ x      40.352   90.352   140.352   190.352   240.352   290.352   340.352   390.352
========== ======== ======== ========= ========= ========= ========= ========= =========
290.780    VSS      VDD      VSS       VDD       VSS       VDD       VSS       VDD
240.780    VDD      VSS      VDD       VSS       VDD       VSS       VDD       VSS
190.780    VSS      VDD      VSS       VDD       VSS       VDD       VSS       VDD
140.780    VDD      VSS      VDD       VSS       VDD       VSS       VDD       VSS
90.780     VSS      VDD      VSS       VDD       VSS       VDD       VSS       VDD
40.780     VDD      VSS      VDD       VSS       VDD       VSS       VDD       VSS
========== ======== ======== ========= ========= ========= ========= ========= =========

Each net has 24 bumps. Each lane lies under nine of them (``u_lane0`` and
``u_lane3`` under 5 VDD and 4 VSS, ``u_lane1`` and ``u_lane2`` under 4 VDD
and 5 VSS), and the spine under the 12 of the columns at x = 190.352 and
240.352. A bump feeds every M9 strap of its net whose centre lies under its
16 um pad, at five points 4 um apart along the strap. On the floorplan of run
top-10 that gives 330 VDD and 315 VSS feed points for the 48 bumps.

The current comes from sign-off's power on the bench's ``+test=workload``
run, on the final netlist with its parasitics, at TT (0.7 V, 25 C). Sign-off
adds the SRAM power per macro from the customer's requirements' estimates
(*Aegir-LRE partition hand-off sheet*, Power), every macro active, so every
figure below is an estimate in its SRAM part. The shares per pin bar and per
bump are averages, not a measured distribution.

=================================== ========== ========= ================ ================
figure                              power      current   at 1.25 x peak   run
=================================== ========== ========= ================ ================
one lane, at its M6 pins            69.1 mW    98.7 mA   123.4 mA         lane-8 sign-off
of which the lane's SRAM estimates  16.4 mW    23.4 mA   29.3 mA          estimate
one lane, each M6 pin bar                      3.3 mA    4.1 mA           lane-8 sign-off
whole block                         327.8 mW   468 mA    585 mA           top-9 sign-off
of which the SRAM estimates         75.6 mW    108 mA    135 mA           estimate
each bump                                      19.5 mA   24.4 mA          top-9 sign-off
=================================== ========== ========= ================ ================

Both runs are at the previous outline. The lane figure was taken before the
SRAM clock copies were moved to the macros' pins.

The customer's requirements limit static IR drop to 3% per rail at 1.25 times
peak power, which is 2.4% at peak. The specification shares it as 1.9% in the
top and 0.5% in each lane. Both are measured with ideal sources, at the
bumps' feed points for the top and at the M6 pins for a lane. The drop in the
package and the bumps is not included and belongs to the chip's own budget.

Hand-off views
--------------

``make handoff`` writes these views of each level under
``build/handoff/lre_lane`` and ``build/handoff/lre_top``. None of them is kept
in the repository.

================================ ==================================================================
file                             content
================================ ==================================================================
``LEVEL.gds``                    routed layout. The top's holds the lanes' GDS. The SRAMs are the
                                 kit's abstract-only macros and are empty cells in it
``LEVEL.lef``                    abstract with the signal pins, the lane's M6 supply pins (the top
                                 has none) and obstructions over the whole die on each layer used
``LEVEL_slow.lib``,              timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
``LEVEL_fast.lib``,              (0.7 V, 25 C), each written in its own session from the routed
``LEVEL_typical.lib``            database with its SPEF and the tree propagated, in functional mode,
                                 from the constraints without a driving cell
``LEVEL.v``                      final netlist with the scan chains
``LEVEL_SS.spef``,               parasitics of each corner, the files that the level's sign-off
``LEVEL_FF.spef``,               run extracted and timed with (``build/signoff/LEVEL/parasitics``)
``LEVEL_TT.spef``
``LEVEL_func.sdc``,              the mode's constraints read with the routed tree at SS and written
``LEVEL_shift.sdc``              out, so that each port budget names its reference register pin
``LEVEL_ir_vdd.png``,            the level's IR maps at 1.25 times peak power (``make ir-maps``)
``LEVEL_ir_vss.png``
================================ ==================================================================

The chip times ``lre_top`` from its own Liberty. The lane views are needed
only to rebuild or time the block flat. There is no Liberty of shift mode, so
shift timing at the chip rests on the netlist and SPEF with the shift
constraints. The IR maps at 1.25 times peak power are drawn by
``make ir-maps`` (into ``build/checks`` and ``doc/images``, and from there into
the hand-off), and the SRAM power
figures used are those of *Aegir-LRE specification*, SRAM power, which
sign-off's limit files hold.

What was checked and what was not:

- ``make handoff`` last ran on the final databases of lane-8 and top-9, at
  the previous outline (*Third pass*, Hand-off views). No view of the current
  outline has been written.
- The GDS and the netlist are written from the databases that the whole
  sign-off runs of lane-8 and top-9 judged, with the failures under Known
  limits.
- Sign-off does not judge a block's Liberty against its layout.
  ``make lane-liberty`` compares the lane's view of each corner with the
  routed lane's own timing under the same constraints (setup and hold at
  every input, earliest and latest clock-to-output at every output, within
  10 ps, with ``scan_en`` and ``test_mode`` held low as in the functional
  views). The view writer gives each output one clock-to-output arc, from
  its latest path, while the routed lane's earliest path is 18 to 28 ps
  sooner at SS (the cells' capacitance ranges and the paths' spread). Each
  view therefore carries a second arc for every output, with the latest
  arc's delay tables moved by the earliest arrival less the latest, and a
  ``when`` on the clock pin itself, which is high whenever the arc fires, so
  that the timer keeps both arcs and takes the earlier for hold. On the
  routed lane of run lane-19 (before its ECO, views written from its route
  with a scratch extraction) the check fails on 2 of 1,960 figures at each
  corner, ``disp_qcredit`` and ``disp_wcredit`` earliest, by 11.8 ps
  (SS), 16.6 ps (FF) and 14.4 ps (TT). Both ports' buffers drive a long wire
  inside the lane (17.7 and 18.6 fF), whose added delay under the chip's load the
  view's tables do not follow. Lane-18's views, with the latest arc only,
  failed on 449, 329 and 438 figures (worst 24.7 ps at SS). The check has
  not run on lane-19's final views, and the top's views have not been
  compared with the top.
- The lane abstract that top-9 was routed with differed from the routed
  lane's in 10 obstructions, with equal pins. The abstract script now makes
  every obstruction cover the whole die, so that the abstracts agree, and no
  run has checked this yet.
- The written SDC files are not read back by sign-off, which reads the
  project's own constraints. No view has been read into a chip-level flow.

Known limits
------------

The design's own limits:

- A dirty page is lost by any core reset. Recovery relies on the flush and the
  restart from ``FLUSH_LSN``.
- A malformed record's length field is still used to find the next record.
  A corrupt length therefore loses the framing for the rest of the stream, and
  only a core reset with a stream restarted on a record boundary recovers it.
- A DRAM error response is counted but does not stop the engine. The page it
  touched may hold wrong data.
- Replay of small deltas scattered over many pages is bound by the DRAM port
  (one page in and one page out per 256 cycles for all four lanes) and by
  ``WINDOW_DEPTH``, not by the apply rate.
- The AXI valids, ``xbus_out_valid`` and ``log_tready`` stay up until the
  second ``clk`` edge after ``dram_aresetn`` falls.

The block is not signed off. Every open item stands in ``signoff/pending``
with its figure and run. They are from the sign-off of lane-8 and top-9 at
the previous outline, and fall under these headings:

- routing, DRC and LVS at both levels, because detailed routing was bounded
  (3,754 violations in lane-8 and 77,129 in top-9, with 193 and 3,251 LVS
  shorts),
- setup and hold at both levels, the worst being the top's crossing-bus
  input registers (-301.7 ps at SS), and flat timing in all four of its runs,
- port-register skew and clock slew at the top, slew and capacitance pins,
  and scan outputs without a port buffer,
- static IR drop (top-9 8.9% against 1.9%, lane-8 1.44% against 0.5%),
- size, with 253,087 instances against about 122,000 planned and the
  lane's utilization at 56.09% against 54%,
- the lane abstract that the top was routed with (Hand-off views).

The feed points that the top's sign-off reads
(``signoff/lre_top.sources.toml``) were written from the die and grid of run
top-9. They must be written again from the current floorplan, which
``make top-power-sources`` compares them with, before the top's next
sign-off.
