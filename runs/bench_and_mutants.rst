Bench bring-up and mutants
==========================

The top-level testbench has eleven runs (``+test=workload`` to
``+test=power_on``), written from the specification. ``signoff run --only
lock,design,bench,mutants`` passes at both levels on commit d786ec5 (the CI
dry run of that commit). The bench takes about 11 s of simulation in all.

::

   figures: bench_swap_page_cycles=256 bench_apply_beats_per_kcycle=1928
   lre_lane mutants: 26 of 30 caught (86.7%), control 18 of 20 (90%)
   lre_top  mutants: 27 of 30 caught (90%), control 18 of 20 (90%)

Failures found on the RTL
-------------------------

Two runs failed on the first complete RTL, and both were fixed in the RTL.

- ``+test=power_on``: ``xbus_out_valid`` was still high at the second clock
  edge after ``dram_aresetn`` fell. The crossing bus's valid is now masked by
  the synchronized power-on reset (cdcdd07).
- ``+test=flush``: with ``rst_n`` released in the cycle in which its drain took
  the last AXI response, the core reset lasted one cycle. The lanes' retimed
  reset and registered reports cleared after the spine's watermark had left
  reset, which kept ``wmark_valid`` high at a pre-reset LSN and fired the
  watermark latency assertion. The core reset now lasts at least eight cycles
  (c366219).

Surviving mutants
-----------------

The sign-off's bars pass at both levels, and one more test was added for the
survivors (c01a769). Its ``+test=window`` now jumps to LSNs with bit 55 set
whose low bits lie below the page LSNs already written, which catches a stuck
bit in the page-table LSN select (lane survivor at ``lre_lane_check.sv:110``;
the lane then caught 27 of 30 in a separate mutant run). For the others no
input at the top's ports was found that shows them. These are conclusions from
reading the RTL, not proofs, and they stay listed here as weaknesses of the
bench.

============================================ ==================================================
mutant                                       why no run shows it
============================================ ==================================================
``lre_lane_window.sv:190`` and ``:241``      need dispatch to stall inside a record; the front
(record loaded flag), ``lre_dispatch_lane``  end takes a record only once its last byte has
``left[1]``                                  arrived and sends its chunks on consecutive cycles
``lre_lane_pagebuf.sv:43``,                  load slot 0's write register at extra times; every
``lre_clock_gate.sv:12`` on that register    user reads it the cycle after a correct load
``lre_lane_swap.sv:112``                     flush starts only when every lane is idle, so both
                                             slots' busy flags are then low
``lre_regfile_128x64.sv:25`` (test read)     extra reads in the memory test are never compared
``lre_lane_bist.sv:54`` (lane 1)             moves the test's first write one cycle earlier
``lre_lane_bist.sv:80`` (lane 2)             shows only with a faulty memory; the macro models
                                             have no fault input
``lre_flush_ctrl.sv:31`` (lane 2 valid)      the lane's idle flag covers the same time
============================================ ==================================================

Not checked yet: gate-level runs, coverage, and the watermark latency and
drain bound at the ports (both are RTL assertions only).
