Aegir-LRE integration notes
===========================

Aegir-LRE is delivered as one hard block, ``lre_top``, of about 407 x 326 um
in ASAP7. It contains four hardened replay lanes (``lre_lane``) two either
side of a north-south spine. It takes one 400G port's redo log from the
transport block, applies the records to 8 KB pages that it swaps in and out of
DRAM through an AXI4 manager port, and reports a watermark to the host. A
second engine for the other port is a separate instance of the same block.

The ports, registers, log format and reset behaviour are specified in
*Aegir-LRE interfaces*. The design, its budgets and its floorplan are in
*Aegir-LRE specification*. These notes give what the chip needs to connect,
clock, reset, test and power the block.

Ports by side
-------------

All ports are on the south, north and west edges. The east edge has none.

====== ================================================= =====================================
side   ports                                             connects to
====== ================================================= =====================================
south  ``log_tvalid``, ``log_tready``, ``log_tdata``     transport block, which abuts the edge
south  ``xbus_in_valid``, ``xbus_in_data``               fabric bus, south part
south  ``clk``, ``rst_n``                                clock and core reset, on the spine
                                                         centre line
north  ``xbus_out_valid``, ``xbus_out_data``             fabric bus, north part
north  ``dram_*``, ``dram_aresetn``                      NoC stop of the DRAM interconnect
west   ``pclk``, ``presetn``, ``apb_*``                  APB
west   ``wmark_lsn``, ``wmark_valid``                    host
west   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``    JTAG
west   ``scan_en``, ``test_mode``, ``scan_in``,          test controller
       ``scan_out``
====== ================================================= =====================================

The west ports enter through the 10 um channel between the two west lanes,
near mid height, because the lanes block the rest of that edge. The port
budgets are given in *Aegir-LRE specification*, Clocks and modes.

Clocks
------

======= ========== =========== =====================================================
port    func       scan shift  relation
======= ========== =========== =====================================================
clk     1.0 GHz    100 MHz     core clock of the whole block and the lanes
pclk    100 MHz    100 MHz     asynchronous to ``clk``
tck     50 MHz     50 MHz      asynchronous to both
======= ========== =========== =====================================================

No phase or frequency relation between the clocks is needed. Every crossing
goes through a two-flop synchronizer or a four-phase handshake inside the
block. The clock insertion delay of ``clk`` comes with the block's Liberty
views.

Resets and power-up
-------------------

The block has four reset inputs, all active low and asynchronous at the pin.
Each is synchronized inside the block, except ``trst_n``, which resets the TAP
directly. At power-up they are released in this order, with ``clk`` and
``pclk`` running:

#. ``dram_aresetn``, released together with the DRAM interconnect's own
   reset. It must be low for at least four ``clk`` cycles, so that the
   synchronized reset reaches every register that it clears directly.
#. ``rst_n``. The core leaves reset two cycles after ``rst_n`` is high, and
   no earlier than 8 cycles after ``dram_aresetn`` was released. Each lane
   then sweeps its page table for 256 cycles (``STATUS.SWEEP``). Log beats
   are taken into staging during the sweep, and records are applied after
   it.
#. ``presetn``. The host then writes ``PAGE_BASE_LO`` and ``PAGE_BASE_HI``
   before it sends log data.
#. ``trst_n``. The TAP starts with IDCODE selected.

``dram_aresetn`` comes first because it is the only reset that clears the page
port at once, without a drain. A draining ``rst_n`` alone would wait on state
that is undefined at power-up. Later, ``rst_n`` alone is the normal way to
reset the engine, since it completes every AXI burst that has started.

Every AXI valid, ``xbus_out_valid`` and ``log_tready`` are low from the
second ``clk`` edge after ``dram_aresetn`` falls, not in the same cycle. This
is why the interconnect must be reset by the same source.

Later resets
~~~~~~~~~~~~

================ ========== ==========================================================
reset            minimum    seen at the ports
================ ========== ==========================================================
``dram_aresetn`` 4 ``clk``  as at power-up, no drain
``rst_n``        4 ``clk``  ``log_tready`` low from the second ``clk`` edge. Started
                            AXI bursts finish (remaining W beats with ``wstrb = 0``)
                            and owed responses are taken. The core reset follows at
                            most 2 cycles after the last of them, lasts at least 8
                            cycles and ends two cycles after ``rst_n`` rises at the
                            earliest
``presetn``                 APB side of the bridge only, an access in progress is
                            abandoned
``trst_n``                  TAP only, a running memory test goes on
================ ========== ==========================================================

The table gives the state that survives a draining core reset (``rst_n``)
or a memory test. Everything else in the core is cleared by them, including
the counters, ``STATUS`` and the watermark (``wmark_valid`` low, ``wmark_lsn``
0). ``dram_aresetn`` clears all of it except the APB side and the TAP.

====================================== ============================= ==================
state                                  kept through                  cleared by
====================================== ============================= ==================
``PAGE_BASE``, ``FLUSH_LSN``           ``rst_n``, memory test        ``dram_aresetn``
memory-test result (``MBIST_STAT``)    ``rst_n``                     ``dram_aresetn``,
                                                                     next test start
crossing bus                           ``rst_n``, memory test        ``dram_aresetn``
page port AXI state                    ``rst_n``, memory test        ``dram_aresetn``
APB side of the bridge                 every core reset              ``presetn``
TAP                                    every core reset              ``trst_n``
====================================== ============================= ==================

An APB access that meets a core reset ends with ``apb_pslverr`` and no
effect, unless the reset request arrives in the last 2 ``pclk`` cycles of the
access. The rules are given in *Aegir-LRE interfaces*, Reset behaviour.

Replay after a reset
~~~~~~~~~~~~~~~~~~~~

Any core reset (``rst_n``, ``dram_aresetn`` or a memory test) loses the dirty
pages held in the lanes. The host must then restart the replay from
``FLUSH_LSN`` of the last completed flush, not from the watermark. After
``dram_aresetn`` the host restarts from its own record of the last flush,
because ``FLUSH_LSN`` is cleared.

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
Ingest can take one more beat after the flush starts. A record whose bytes
have only partly arrived does not hold up the flush and is not covered by
``FLUSH_LSN``. The length of a flush is derived in *Aegir-LRE
specification*, Flush.

DRAM port
---------

Page ``p`` lies at ``PAGE_BASE + p * 8192``. Bytes 0 to 7 of every page hold
its page LSN, little-endian, and DRAM must hold a valid page LSN for every
page that the log names before the replay starts (0 for a page never written).

=============== ========== ========================= ======= ====== =====================
transfer        channels   bursts                    len     size   write strobes
=============== ========== ========================= ======= ====== =====================
page read       AR, R      two, at the page address  127     5
                           and 4 KB above, back to
                           back
page write-back AW, W, B   two, back to back, with   127     5      bytes 0 to 7 masked
                           their 256 data beats                     on the first beat
                           contiguous on W
page LSN        AW, W, B   one, at the page address  0       5      ``32'h0000_00FF``
                           after both write-back
                           responses
drain           W          the rest of a started                    all zero
                           burst, after ``rst_n``
=============== ========== ========================= ======= ====== =====================

Every burst is INCR and never crosses a 4 KB boundary. The ordering that the
interconnect can rely on, and the ordering that it must keep, are given in
*Aegir-LRE interfaces*, DRAM port. In short:

- A lane uses ID ``{2'b00, lane}`` for reads and writes, and has at most one
  page read and one write-back in flight. The block therefore has at most
  eight read bursts and eight write bursts outstanding.
- Read data of different IDs may interleave, and write responses of
  different IDs may return in any order.
- A page is never read back before its write-back's last response has
  returned.
- ``dram_rready`` and ``dram_bready`` are high whenever ``dram_aresetn`` is
  released, during a drain too.

A response other than OKAY is counted in ``DRAM_ERR_COUNT`` and the transfer
is taken as done. The host must check that counter.

Crossing bus
------------

``xbus_out`` repeats ``xbus_in`` two ``clk`` cycles later, with no
back-pressure. The data is not gated, so ``xbus_out_data`` follows the input
while valid is low too. The inputs are budgeted at 450 ps and the outputs at 450 ps of
the cycle. Only ``dram_aresetn`` clears the bus. A core reset, a flush or a
memory test does not touch it. The bus registers are on the scan chains, so
the fabric must ignore ``xbus_out_valid`` while ``test_mode`` is high.

Scan and memory test
--------------------

The block is full scan with 40 chains at the top ports.

================== ====================== ======== ======== ==========
chains             pins                   clock    length   scan_out
================== ====================== ======== ======== ==========
lane ``k``, 0-6    ``scan_in[8k+6:8k]``   ``clk``  543      inverted
lane ``k``, 7      ``scan_in[8k+7]``      ``clk``  541      inverted
top, 32-37         ``scan_in[37:32]``     ``clk``  3,746    true
top, 38            ``scan_in[38]``        ``clk``  3,741    inverted
top, 39            ``scan_in[39]``        ``pclk`` 89       inverted
================== ====================== ======== ======== ==========

Lane ``k`` is 0 to 3. ``scan_out`` uses the same bit numbers. A chain is
inverted when ``scan_out`` gives the complement of the bit shifted in, because
the scan flops have an inverting output. The lengths are those traced and
shifted by ``make scan-shift``, the lane's on its final netlist (run lane-7)
and the top's on its placed netlist (runs/scan_shift.rst). They are set by
the flop count. The top's
chains are seven times longer than the lanes', so a full scan load takes
3,746 shift cycles.

Shift runs at 100 MHz on ``clk`` and ``pclk`` with ``scan_en`` high, and
``test_mode`` is held high for the whole scan test so that the reset pins
drive the resets directly. The TAP is not on the chains.

The memory test covers all 56 SRAMs and is run through the TAP:

#. load instruction ``MBIST_CTRL`` (``1000``) and shift in 1, which starts the
   test at Update-DR,
#. load ``MBIST_STAT`` (``1001``) and read its 58 bits until DONE (bit 0) is
   set,
#. FAIL (bit 1) and bits 57 to 2 name the failing macros.

The test drains the engine and holds the core in reset while it runs, so the
replay rule above applies afterwards. APB accesses during the test end with
``apb_pslverr``, and a second start during a test is ignored. The length of
the test and the order of the failing-macro bits are given in *Aegir-LRE
interfaces*, JTAG TAP and MBIST.

Power
-----

The block is fed from bumps at a 50 um pitch over its whole outline, VDD and
VSS alternating, about 8 x 6 bumps (24 of each). Each bump feeds the M9 strap
under it. M9, M8 and M7 straps cover the die, and M7 joins each lane's M6
supply pins. M8 and M9 carry power only.

The static IR limit of 3% per rail at 1.25 times peak power is 2.4% at peak.
It is shared as 1.9% in the top and 0.5% in each lane. Both figures are
measured with an ideal source at each bump. The drop in the package and the
bumps is not included and belongs to the chip's own budget.

The SRAM models carry no power, so fixed estimates per macro are added to the
block's power (75.6 mW for all 56, see *Aegir-LRE specification*, SRAM
power). The power of the logic is taken from the testbench's workload run,
which is the peak load.

Hand-off views
--------------

The hand-off holds these views for both levels, built by ``make handoff``
under ``build/handoff``. None of them is kept in the repository.

================ ======================================================================
view             content
================ ======================================================================
GDS              routed layout, with the kit's views of the SRAM macros
LEF              abstract with pins and blockages
Liberty          one file per corner (SS 0.63 V 100 C, TT, FF 0.77 V 0 C), each written
                 in its own session, from an SDC without a driving cell
netlist          final Verilog netlist with scan
SPEF             extracted from the routed layout by OpenRCX
SDC              one per mode (func and shift), with the port budgets resolved against
                 the built clock tree
IR maps          static drop per rail at 1.25 times peak power
macro power      the SRAM power figures used
================ ======================================================================

The chip times ``lre_top`` from its own Liberty. The lane views are only
needed to rebuild or time the block flat.

Known limits
------------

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
  second ``clk`` edge after ``dram_aresetn`` falls, as described above.
- These notes state no measured result. The README and ``runs/`` record what
  has been run and what it gave.
