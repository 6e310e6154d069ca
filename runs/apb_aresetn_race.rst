APB write at the release of dram_aresetn
========================================

An APB access that ends with ``apb_pslverr`` has no effect, and the first
access after ``dram_aresetn`` takes up to 9 ``pclk`` cycles (*Aegir-LRE
interfaces*, Reset behaviour and APB registers). The bench run
``+test=aresetn_race`` holds the register file to both rules at the edge of
the reset, where a write used to end with an error and still take effect.

The run
-------

``pclk`` runs at 100 MHz and ``clk`` at 1 GHz. Only ``dram_aresetn`` is
pulsed, and ``rst_n`` and ``presetn`` stay high. Each trial writes
``PAGE_BASE_LO`` with a value that the reset must clear, pulses the reset, and
writes a different value whose setup phase begins at a set offset from the
release. The release moves in 1 ns steps against ``pclk``, so every ``clk``
edge of a ``pclk`` cycle is hit.

- 100 trials with a pulse of 40 to 49 ns, the setup phase from 39.6 ns before
  the release to 59.4 ns after it.
- 60 trials with the shortest pulse (4 ``clk`` cycles), the setup phase from
  0.4 ns to 59.4 ns after the release.

The register is then read until the core answers. A write that ended with
``apb_pslverr`` must leave 0, and one that ended normally must leave its
value. A write whose request was raised while the reset was low must end with
``apb_pslverr``. A write that starts after the release, and every other
access, must take 6 to 9 cycles, counting the setup phase as the first and the
``apb_pready`` cycle as the last. A write that began in reset must take at
least 6, and nothing bounds it from above.

Cause and fix
-------------

The register file's request synchronizer resets to 1, and the register file
answered that reset value with an acknowledge and an error at the first
``clk`` edge after the reset. A bridge that raised its request just then took
that acknowledge as its answer and ended the write with ``apb_pslverr``, while
the register file went on to take the real request. The register file now
answers nothing until its synchronizer shows the pin (d706a5a). We built the
bench once more with ``lre_regs.sv`` of d706a5a's parent, in a copy under
``build``::

   BENCH ERROR 8848.4 ns cycle 8848 aresetn_race: write with its setup phase 5.6 ns before the release took 5 pclk cycles
   BENCH ERROR 11378.4 ns cycle 11378 aresetn_race: write 4.4 ns after the release ended with PSLVERR in 4 cycles and took effect
   BENCH ERROR 11618.4 ns cycle 11618 aresetn_race: write 3.4 ns after the release ended with PSLVERR in 4 cycles and took effect
   [43998.4 ns] aresetn_race: 160 writes, 42 ended with PSLVERR, 6 trials failed

The four writes that took effect had their setup phase 3.4 and 4.4 ns after
the release, with both pulse widths. The two short writes had their setup
phase 5.6 and 6.6 ns before it, so their requests rose just after the release,
and they ended with an error and no effect.

======================= ======================= =======================
                        parent of d706a5a       d706a5a
======================= ======================= =======================
trials failed           6 of 160                0 of 160
writes with PSLVERR     42                      38
lengths, after release  4:4 6:112 7:4           6:120
lengths, begun in reset 5:2 6:15 7:10 8:10 9:3  6:15 7:10 8:10 9:5
other accesses          6:320                   6:320
======================= ======================= =======================

Lengths are given as cycles:writes. The run takes about 1.1 s. On the fixed
RTL ``make sim-all`` passes all twelve runs in 8.5 s of simulation in all, and
``signoff run signoff/lre_top.toml --only design,bench`` passes. The run was
not simulated on netlists, and the mutant and coverage checks were not run
again.

Core reset against a clearing write and a flush
-----------------------------------------------

``+test=apb_race`` now races ``rst_n`` against two more kinds of access, a
write of all ones to ``ERR_COUNT`` and a write of ``CTRL.FLUSH``, at the same
66 fall points as the write and read of ``PAGE_BASE_LO`` (1 ns steps from
5 ns before to 60 ns after the setup edge). Every kind is held to the window
of *Aegir-LRE interfaces*, Reset behaviour, as the write and read were.

``ERR_COUNT`` and ``DRAM_ERR_COUNT`` are the only RW1C registers, and both
are counters that every core reset clears (*Aegir-LRE interfaces*, APB
registers). The register file clears them when the drain ends, and from the
fall of ``rst_n`` until the core is released every access ends with
``apb_pslverr``, so no access can read the counter between the raced write and
the reset. Before each clearing write we send one malformed record (type 0)
and read ``ERR_COUNT`` at 1, and after the release it must read 0. This shows
that the reset clears the counter, but not whether the write did. A clear that
ends with ``apb_pslverr`` after taking effect is therefore not detected at the
ports, and for this kind only the window is checked.

A flush is seen at the ingest port. Writing ``CTRL.FLUSH`` closes
``log_tready`` two ``clk`` edges after the write takes effect (*Aegir-LRE
interfaces*, Flush), 14.13 ns after the setup edge in the bench, and the reset
alone closes it at the second ``clk`` edge after ``rst_n`` falls. We check
that:

- an access that ended with ``apb_pslverr`` leaves ingest open until the
  reset's edge,
- an access that ended normally closes ingest at the flush's edge wherever
  the reset's edge comes later,
- ingest never closes later than the reset's edge, nor earlier at any edge
  other than the flush's,
- STATUS reads FLUSH_BUSY and FLUSH_DONE low after the release, since the
  core reset abandons the flush.

For a fall from 11 to 13 ns the reset closes ingest first, and those three
flushes cannot be told from the reset. The same holds for every fall before
the boundary, where the access ends with ``apb_pslverr``. A flush started in
error by such an access would close ingest after the reset had, so the check
against a flush with PSLVERR covers only an error from a fall more than three
``clk`` cycles after the boundary, as the old fault below gave. Every flush is
requested during the page-table sweep that follows the previous trial's reset,
so none completes, writes back a page or changes FLUSH_LSN before its own
reset.

Results of the bench of 844d371 on the unchanged RTL, seed 1:

=============== =========== =========== ============================================
kind            PSLVERR     normal end  effect
=============== =========== =========== ============================================
write           -5 to 10 ns 11 to 60 ns ``PAGE_BASE_LO`` old after PSLVERR, new
                                        after a normal end
read            -5 to 10 ns 11 to 60 ns ``PAGE_BASE_LO`` unchanged
ERR_COUNT clear -5 to 10 ns 11 to 60 ns ``ERR_COUNT`` 1 before and 0 after the
                                        release in all 66 trials
flush           -5 to 10 ns 11 to 60 ns ingest closed by the flush at 14.13 ns in
                                        47 normal ends, hidden in 3
=============== =========== =========== ============================================

The window boundary is at 10.13 ns for every kind, and ``apb_pready`` rose
50 ns after the setup edge in all 264 trials. The joined run of the top's
bench (``+test=apb_race,presetn_race,aresetn_race,mbist_fault`` with the
stuck bits that sign-off's run list gives it) passes too.

======================================= ============== ==============
run time                                c25c688        844d371
======================================= ============== ==============
``apb_race``, simulated                 39.9 us        75.0 us
``apb_race``, ``make sim``              1.6 s          1.9 to 2.6 s
joined run, simulated                   118 us         153 us
joined run, wall clock                  4.7 s          3.9 to 5.9 s
======================================= ============== ==============

Wall-clock times were taken on this machine beside a layout run and vary with
its load.

Bad inputs
~~~~~~~~~~

Each bad input is a changed copy of one or two RTL files under ``build``,
built into a bench of its own and never committed. The first puts back the
branch that e77b002 removed, which set ``response_error`` again while
``acknowledge`` was high and the core was busy. The others break what the new
checks rest on: the counters' core reset and the flush's core reset (together
in one bench), the flush start, and the reset's closing of ingest. For the first::

   make sim-build SIM_JOBS=2 SIM_DIR=build/bad SIM_RTL="$(echo rtl/pkg/*.sv rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | sed 's|rtl/top/lre_regs.sv|build/bad/lre_regs.sv|')"
   make sim TEST=apb_race SIM_DIR=build/bad SIM_RTL="..."   # the same list

The others substitute their own files in the same way.

=============================== ============================================
bad input                       result
=============================== ============================================
``else if (core_busy)`` branch  FAIL, 24 errors: PSLVERR from 11 to 27 ns for
back in the handshake           every kind, and 14 flushes with PSLVERR
(``lre_regs.sv``)               closing ingest at 14.13 ns
``error_count`` kept through    FAIL, 135 errors: ``ERR_COUNT`` read 1 to 16
the core reset                  after the 16 trials with PSLVERR, and 2 or
(``lre_regs.sv``), and ``busy`` more before the next clearing write. STATUS
kept through it                 read 0xA after the release, and ingest was
(``lre_flush_ctrl.sv``), in one closed before the access and at no expected
bench                           edge
``flush_start`` never raised    FAIL, 5 errors: 46 normal ends with no flush,
(``lre_regs.sv``)               and no flush seen in the sweep
``log_tready`` without the      FAIL, 219 errors: ingest closed two edges
reset's block (``lre_top.sv``)  after the reset's edge in 18 flush trials,
                                and the bench's own LOG_TREADY check fired
                                215 times
=============================== ============================================

Some of the lines, one bad input after another::

   BENCH ERROR 64368.4 ns cycle 64368 apb_race: flush met by rst_n at 14.0 ns: PSLVERR, and a flush closed ingest at 14.13 ns, before the reset at 15.13 ns
   BENCH ERROR 59768.4 ns cycle 59768 apb_race: 17 ERR_COUNT clear accesses ended outside the window
   BENCH ERROR 75048.4 ns cycle 75048 apb_race: 14 flush accesses ended with the wrong effect for their PSLVERR
   BENCH ERROR 75048.4 ns cycle 75048 apb_race: 17 flush accesses ended outside the window
   BENCH ERROR 40168.4 ns cycle 40168 APB: ERR_COUNT after the core reset reads 00000001, expected 00000000
   BENCH ERROR 40238.4 ns cycle 40238 apb_race: ERR_COUNT 2 after one malformed record
   BENCH ERROR 63678.4 ns cycle 63678 apb_race: STATUS 0000000a after a core reset met a flush, expected FLUSH_BUSY and FLUSH_DONE low
   BENCH ERROR 63686.4 ns cycle 63686 apb_race: LOG_TREADY low before the access
   BENCH ERROR 63908.4 ns cycle 63908 apb_race: flush met by rst_n at 12.0 ns: ingest closed at -8.87 ns, neither by the reset at 13.13 ns nor by a flush (14.13 to 15.13 ns)
   BENCH ERROR 64598.4 ns cycle 64598 apb_race: flush met by rst_n at 15.0 ns: normal end and no flush, ingest open until the reset closed it at 16.13 ns
   BENCH ERROR 75048.4 ns cycle 75048 apb_race: no flush told apart from the reset at the ingest port
   BENCH ERROR 59998.4 ns cycle 59998 apb_race: flush met by rst_n at -5.0 ns: ingest closed at -1.87 ns, the reset closes it at -3.87 ns

Each bad input was built with the bench of 844d371. On the first, every kind
ended with PSLVERR for a fall from 11 to 27 ns and so failed the window. The
effect that came with the error is seen for the write of ``PAGE_BASE_LO``
(17 trials) and the flush (14 trials, from 14 ns on), and not for the
``ERR_COUNT`` clear, which fails on the window alone.

What was not run: none of the four kinds has been simulated on a netlist, so
the time that the longer sweep adds to sign-off's gate-level runs is not
known, and neither sign-off's bench check nor its mutant and coverage checks
were run on this bench.
