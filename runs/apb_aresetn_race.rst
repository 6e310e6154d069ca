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
