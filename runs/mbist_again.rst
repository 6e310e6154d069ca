Second memory test
==================

A memory test keeps its result, with DONE set, until ``dram_aresetn`` falls
or the next test clears it, and a second test without ``dram_aresetn`` between
is legal (*Aegir-LRE interfaces*, JTAG TAP and MBIST). The host's procedure
starts a test with an Update-DR of MBIST_CTRL and then captures MBIST_STAT
until DONE is 1 (*Aegir-LRE integration notes*, Scan and memory test). On the
RTL of d63bb57 the first capture of a second test read DONE with the first
test's result while the engine was still draining, so the procedure took a
stale result for its own. ``+test=mbist_again`` shows this at the ports, and
it passes since the start clears DONE and FAIL once it reaches ``clk``
(f1e68f8).

The run
-------

``clk`` runs at 1 GHz, ``pclk`` at 100 MHz and ``tck`` at 50 MHz. The test
follows ``+test=mbist`` in the run
``+test=mbist,mbist_again +sram_fault=42:17:1 +sram_fault_ns=46500:47900``,
from a new model and log and with DRAM at its power-on images. It drives:

#. power-up and a first memory test on the idle engine by the procedure,
   which must read DONE, no FAIL and no macro bit,
#. a replay of 160 records over 48 pages (12 a lane), a flush and a check of
   every page, then the DRAM model answers reads and write responses 1,500
   to 3,000 cycles late until two more page reads have started,
#. the log withdrawn at a beat boundary, and a second test started by the
   procedure (IR = MBIST_CTRL, Update-DR with 1) with 4 read bursts owed,
#. IR = MBIST_STAT, then Capture-DR and a 58-bit shift, with 10 ``tck``
   cycles of Run-Test/Idle between captures, until DONE.

The test cannot end before its drain, which waits for the last owed
response, nor before the lanes' March C- of 2,566 cycles after it. The bench
takes the end of the drain as the cycle in which its DRAM model has nothing
owed, and the cycle of each Capture-DR edge from the TAP driver. A capture
that reads DONE while a response is still owed, or within 2,566 cycles of
the last one, fails. The final result must be DONE, FAIL and exactly the bit
of macro 42 (lane 2, page buffer slot 1, macro 3). The engine must then come
back with ``PAGE_BASE`` and ``FLUSH_LSN`` kept, replay from the last flush
and match the model on every page, and MBIST_STAT must still hold the result.

Bit 17 of macro 42 is stuck at 1 from 46,500 to 47,900 ns only. The window
starts 563 cycles after the drain ended (45,937 ns) and ends about 600 cycles
before the lanes' test can end, so the first test, the replay and the drain
never see the fault and the second test must. The bench checks that the
window lies between the end of the drain and the capture of DONE. Without
``+sram_fault_ns`` the test expects no FAIL, and a stuck bit without a window
is reported as an error, since it would fail the first test too.

Before and after the mend
-------------------------

``signoff run signoff/lre_top.toml --only lock,design,bench -j 4`` on 84cdc1b,
whose RTL is that of d63bb57::

   FAIL  bench        16 of 17 items passed, 823 s
           fail run/test=mbist,mbist_again,sram_fault=42_17_1,sram_fault_ns=46500_47900: BENCH FAIL (2 errors)

   [43589.1 ns] second memory test started with 4 read bursts owed
   BENCH ERROR 45049.1 ns cycle 45049 mbist_again: MBIST_STAT 000000000000001 (DONE 1 FAIL 0) captured 262 cycles after the second start, with responses still owed, so this test's March C- has not run
   BENCH ERROR 46509.1 ns cycle 46509 mbist_again: MBIST_STAT 000000000000001 (DONE 1 FAIL 0) captured 1722 cycles after the second start, with responses still owed, so this test's March C- has not run
   [50889.1 ns] second memory test: drain ended 2348 cycles after the start, DONE read at poll 5, 6102 cycles after the start, 2 early

The error's time is the end of the shift, and the capture is given in cycles
after the start. The procedure stops at the first capture and takes DONE with
no FAIL, so macro 42, which fails only in this test, is reported as passing.
The bench polls on, and the capture at 6,102 cycles reads the test's own
result, with FAIL and bit 44.

The same command after main was merged (22ba92d)::

   PASS  bench        17 of 17 items passed, 814 s

   [43589.1 ns] second memory test started with 4 read bursts owed
   [50889.1 ns] second memory test: drain ended 2348 cycles after the start, DONE read at poll 5, 6102 cycles after the start, 0 early
   [50889.1 ns] stuck bits from 46500 to 47900 ns; drain ended at cycle 45937, DONE captured at cycle 49691
   [73558.4 ns] end of run: 48 pages compared, 0 beats differ
   BENCH PASS

=================================== ============== ==============
                                    84cdc1b        22ba92d
=================================== ============== ==============
captures with DONE before the end   2 of 5         0 of 5
second result                       FAIL, macro 42 FAIL, macro 42
replay after the test               48 pages match 48 pages match
the run's simulation, wall time     5.9 s          2.6 s
all twelve runs, wall time          21.1 s         17.5 s
=================================== ============== ==============

The twelve runs took 13.0 s on d63bb57, where ``+test=mbist`` alone took
1.0 s. The run now simulates 75 us instead of 29 us. Wall times vary with
the load of the machine, and 84cdc1b's were taken with other jobs running.

``signoff run signoff/lre_top.toml --only coverage,mutants -j 4`` on 22ba92d
passes:

=================== ======================================================
check               result
=================== ======================================================
coverage, 1,470 s   lines 99.62% (1,585 of 1,591), branches 99.37% (790
                    of 795)
mutants, 2,051 s    27 of 30 caught, 1 proved equivalent; control 18 of 20
=================== ======================================================

The joined run catches two control mutants. Lane 2's ``u_bist.running``
stuck at 0 (``lre_lane_bist.sv:80``) leaves macro 42 untested, which
``+test=mbist`` alone does not see and ``mbist_again`` does::

   BENCH ERROR 50889.1 ns cycle 50889 mbist_again: second test: MBIST_STAT 000000000000001, expected 000100000000003

``test_finished`` held low (``lre_mbist_ctrl.sv:63``) stops the first test,
``+test=mbist``, at the watchdog. Three mutants of the whole draw survive,
among them lane 1's ``u_bist.start`` stuck at 1 (``lre_lane_bist.sv:54``),
and two of the control draw, none of them in the result register.

Bad inputs
----------

On the RTL of d63bb57, with the window moved:

- ``44000:47900``, opening before the drain ended::

     BENCH ERROR 50889.1 ns cycle 50889 mbist_again: +sram_fault_ns=44000:47900 lies outside the second test, from the drain's end at 45937.0 ns to DONE at 49691.0 ns

- ``48600:49600``, after the lanes' test but before DONE is read::

     BENCH ERROR 50889.1 ns cycle 50889 mbist_again: second test: MBIST_STAT 000000000000001, expected 000100000000003

- ``46500:60000``, into the replay: the window error, and 261 page beats
  differ from the model at the end of the run.

What it cannot see
------------------

- The window is in ns from the start of the run, so it moves with the length
  of ``+test=mbist`` and with the drain, which the random DRAM latencies set.
  If either changes, the window check or the result check fails and the
  window must be set again from the printed drain end.
- The bench cannot see when March C- begins, only that it cannot begin before
  the drain ends. A stale DONE that shows later than 2,566 cycles after the
  drain passes the timing check, and only the result check, with its faulty
  macro, catches it.
- The captures come from the procedure, the first 262 cycles after the
  Update-DR. The interface's earlier bound, DONE = 0 from the third rising
  ``tck`` edge after the one that leaves Update-DR, is not reached, since IR
  must be loaded with MBIST_STAT first.
- ``make sim-all`` does not list the test, and ``make sim TEST=mbist_again``
  runs it without a faulty macro.
- On netlists, sign-off's gate-level group (``-D top_database=5_route``)
  passes the run on the synthesized netlist of the RTL as it stands from all
  four starts and fails it on top-20's routed netlist from before the ECO,
  with the same two early captures (*Fifteenth pass*, Gate-level runs before
  the ECO). It has not run on a final top netlist.
