Bench bring-up and mutants
==========================

The top-level testbench has twelve runs, written from the specification. The
first eleven (``+test=workload`` to ``+test=power_on``) were there at commit
d786ec5, on which ``signoff run --only lock,design,bench,mutants`` passes at
both levels (the CI dry run of that commit), with about 11 s of simulation in
all. The twelfth, ``+test=mbist_fault``, is described under Faulty macros.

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
``lre_lane_bist.sv:80`` (lane 2)             caught by ``+test=mbist_fault`` since 2a09bdc
                                             (Faulty macros)
``lre_flush_ctrl.sv:31`` (lane 2 valid)      the lane's idle flag covers the same time
============================================ ==================================================

Not checked yet: gate-level runs, coverage, and the watermark latency and
drain bound at the ports (both are RTL assertions only).

Faulty macros
-------------

Until commit 2a09bdc every memory test ran on fault-free macro models, so
``+test=mbist`` would have passed as well for a test that reads no macro or
never compares. The SRAM and register-file models in ``sim/`` now take stuck
bits of their read data from one plusarg::

   +sram_fault=MACRO:BIT:VALUE[,MACRO:BIT:VALUE...]

MACRO is the macro's number in MBIST_STAT (bit ``2 + MACRO``, *Aegir-LRE
interfaces*, JTAG TAP and MBIST), BIT a bit of its read data and VALUE the
level it is stuck at. Each model finds its number from its instance path, so
the search keys on the RTL's instance names and not on the full path. The
sign-off's flattened lane netlist puts ``u_`` in front of one level
(``u_lane1.u_u_check.u_table``), which the search allows for. Each faulty
model prints a line such as::

   SRAM FAULT macro 21 (lre_tb.dut.u_lane1.u_u_check.u_table.g_256x128.u_macro.u_array.u_fault) read bit 127 stuck at 1

Without the plusarg the read data is the stored word, as before. A list that
does not parse, or a bit beyond the macro's width, stops the run with an
error.

``+test=mbist_fault`` starts a memory test without traffic, because the faulty
macros would corrupt any replay. It expects DONE, FAIL and exactly the named
macros' bits, and the same value again after the core is back. Its plusargs
in both designs and in ``mk/sim.mk`` name 15 macros: two staging macros, and
each of the lane's 13 fail bits once over the four lanes, so every macro kind
and every lane has a faulty macro and a fault-free one.

===== ============================================ ================== ===== =====
macro place                                        kind               bit   stuck
===== ============================================ ================== ===== =====
1     staging pair 0, half 1                       fakeram7_64x256    255   0
2     staging pair 1, half 0                       fakeram7_64x256    130   1
4     lane 0 record queue file 0                   fakeregfile_128x64 63    1
10    lane 0 page buffer slot 0 macro 1            fakeram_256x64     0     0
15    lane 0 page buffer slot 1 macro 2            fakeram_256x64     37    1
18    lane 1 record queue file 1                   fakeregfile_128x64 8     0
21    lane 1 page table                            fakeram_256x128    127   1
24    lane 1 page buffer slot 0 macro 2            fakeram_256x64     21    1
29    lane 1 page buffer slot 1 macro 3            fakeram_256x64     50    0
32    lane 2 record queue file 2                   fakeregfile_128x64 31    1
38    lane 2 page buffer slot 0 macro 3            fakeram_256x64     44    0
39    lane 2 page buffer slot 1 macro 0            fakeram_256x64     62    1
46    lane 3 record queue file 3                   fakeregfile_128x64 13    0
48    lane 3 page buffer slot 0 macro 0            fakeram_256x64     56    1
53    lane 3 page buffer slot 1 macro 1            fakeram_256x64     7     0
===== ============================================ ================== ===== =====

The RTL and the lane's synthesized netlist gave the expected MBIST_STAT, with
the failing macros read as ``2140c121248416``::

   [5569.1 ns] memory test done after 3 polls, failing macros 2140c121248416

These runs were made on commit 2a09bdc, each sign-off run in its own folder
under ``build/signoff-runs2``. The lane's synthesized netlist came from a
flow run of commit 676cb0a, whose ``rtl/`` equals that of 2a09bdc.

=============================================== ===================================================
run                                             result
=============================================== ===================================================
``make sim-all SIM_JOBS=3``                     12 of 12 pass, 10.2 s of simulation in all,
                                                ``mbist_fault`` 0.20 s
four-state runs of the RTL                      ``make fourstate-lane-rtl`` and
                                                ``make fourstate-top-rtl`` PASS, 0 unknown
                                                samples in 809 cycles, as before
lane, ``signoff run --only lock,design,bench,`` PASS, 12 of 12 runs. Lines 100% (559 of 559),
``coverage,mutants -j 3``                       branches 100% (237 of 237). Mutants 27 of 30,
                                                control 18 of 20
top, the same                                   PASS, 12 of 12 runs. Lines 99.62% (1,579 of
                                                1,585), branches 99.37% (787 of 792). Mutants
                                                27 of 30, control 18 of 20
lane, ``signoff run --only gatesim -j 3``       synthesized netlist: 12 of 12 runs pass from
                                                seeds 1 to 3 and from all ones. The final
                                                netlist failed to build (no ``6_final.odb``)
top, ``signoff run --only gatesim -j 3``        not run. The check needs the lane's Liberty in
                                                all three corners (``lre_lane_typical.lib``)
                                                and the top's ``6_final.odb``, and neither
                                                was built
=============================================== ===================================================

The mutant draws of these runs differ from those above. The top's draw holds
the lane test that makes no macro access (``lre_lane_bist.sv:80``,
``running`` stuck at 0 in lane 2). We repeated each of the other eleven runs
on that mutant with the sign-off's own mutant build, and all pass, so only
``+test=mbist_fault`` catches it. It reads lane 2's three macro bits as
clear::

   BENCH ERROR 5569.1 ns cycle 5569 mbist: MBIST_STAT 08500008492105b, expected DONE, FAIL and failing macros 2140c121248416

Without the new run the top would catch 17 of its 20 control mutants. The
lane's draw does not hold that mutant. There the new run is the first to
catch mutants 9, 11 and 92 (the test's last address, the page table's
enable, the test's start flag), but ``+test=mbist`` catches them too. The
staging fail bit (``lre_staging_bist.sv:89`` and ``:90``) is now covered at
the top.

Each new check was seen to fail on a bad input. ``+test=mbist`` with one
faulty macro, which that run takes to be fault-free, failed on the RTL and on
the lane's synthesized netlist (from the gate-level run's own command line,
with the plusarg added)::

   SRAM FAULT macro 21 (lre_tb.dut.u_lane1.u_u_check.u_table.g_256x128.u_macro.u_array.u_fault) read bit 127 stuck at 1
   BENCH ERROR 14189.1 ns cycle 14189 mbist: FAIL 1, failing macros 00000000200000

In a copy of the bench built under ``build/badinput``, ``+test=mbist_fault``
was made to expect each macro's neighbour (every number one higher) and, in a
second run, to take staging macro 1 as fault-free. Both failed::

   BENCH ERROR 5569.1 ns cycle 5569 mbist: MBIST_STAT 08503048492105b, expected DONE, FAIL and failing macros 4281824249082c
   BENCH ERROR 5569.1 ns cycle 5569 mbist: MBIST_STAT 08503048492105b, expected DONE, FAIL and failing macros 2140c121248414

``+test=mbist_fault`` without ``+sram_fault`` fails (``no faulty macro named by
+sram_fault``), and the models stop the run on a stuck value of 2 and on bit
128 of the page table.

Not run: ``+test=mbist_fault`` on the lane's final netlist and on both of the
top's netlists, for the reasons in the table. The models are the same in
those runs, because both configurations list ``sim/sram_fault.v`` among the
macros' models.
