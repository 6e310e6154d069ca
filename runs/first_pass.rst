First pass to GDS (lane-7, top-8)
=================================

Runs lane-7 and top-8 take both levels from synthesis to GDS, after the
changes that the records of lane-6 and top-7 called for
(*Clock trees and routing* and *Top layout* in this folder). Figures are
from the flow's own reports; the sign-off figures are in ``signoff.csv``.

Changes
-------

- RTL (commit 8929d9b): the lane's memory-test compare registers each
  byte's mismatch and ORs the bytes of a macro one cycle later. Lane-6 missed
  setup by 166.5 ps there after global route (SRAM read data through a
  64-bit compare and the OR tree into ``fail``). ``bist_done`` now rises
  2,566 cycles after ``bist_start`` (2,565 before), measured in a short
  Icarus run of the unit alone. All eleven bench runs pass.
- SRAM clock copies (``flow/common/cts_post.tcl``): the copy of a tree
  buffer now stands beside that buffer, not at the SRAM pin, so that its
  input wire is as short as the buffer's own and only the output wire runs
  to the pin, which is the wire that the choice of buffer counts.
- Lane: repair after global route is on again.
- Top: hold margin 6 ps (12 before), no repair after global route (in top-7
  it spent over an hour on endpoints inside the margin), and, in the flow's
  constraints only, ``scan_en`` gets ten core cycles to the pclk chain as it
  has to ``core_clk`` (top-7 read it as a 1 ns crossing, -369.1 ps).
- Detailed routing is bounded at 64 iterations in the lane and 10 at the
  top, and the top has two rounds of antenna repair after it, so that its
  first GDS comes within the day. The top runs on 8 threads, the lane on 6.

Lane-7
------

============================================ ==============
figure                                       lane-7
============================================ ==============
hold buffers from the tree's repair          5,906
slack after the tree, setup / hold (ps)      +16.95 / +5.70
global route                                 no overflow, 17 extra rounds, 6:52
usage M2 / M3 / M4 / M5 / M6                 35 / 49 / 33 / 29 / 26%
setup at global route before repair (ps)     -194.3 (record-queue write data)
setup after repair (ps)                      +2.6
hold before repair (ps)                      -59.4, 578 endpoints
hold after repair (ps)                       +6.0, 893 buffers
============================================ ==============

With the copies beside their buffers, the record queue's write data, which
missed hold by 337.7 ps in lane-6, met it after repair; the worst hold
endpoints before repair were scan inputs and page-buffer write data.

Detailed routing ran three iterations on 6 threads (pin access about 5
minutes, then 36, 75 and 45 minutes) and left 3,480 violations, which the
final picture marks in the middle band of logic between the SRAM columns
(``doc/images/lre_lane_final.png``). Antenna repair after routing was left
out. Fill, the final report and the GDS took about 4 minutes.

::

   [INFO DRT-0199]   Number of violations = 3480.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     97      0     50      0     17      0
   EOL                  0    207      0     74      0     73      0     15      0      4
   Metal Spacing        6     62      0    450      0     82      0     28      0      5
   Recheck              4     76      0     64      0     12      0      1      0      0
   Short                0    190     13    152      2    117      5     17      2      6
   eolKeepOut           0    954      0    248      0    345      0     81      0     21

============================================ ==============
figure                                       lane-7
============================================ ==============
violations after iterations 0, 1, 2          17,393, 3,841, 3,480
instances (fill left out)                    41,909 (12,667 repair and hold buffers, 3,740 taps)
utilization, placed / final                  56.07% / 61.13% (``make lane-utilization``)
============================================ ==============

Top-8
-----

The top read the lane-7 views written after the lane's tree (insertion
251 ps). Its registers see the clock at 423.5 ps at SS.

============================================ ==============
figure                                       top-8
============================================ ==============
hold buffers from the tree's repair          24,483 (27,086 in top-7)
hold endpoints before repair                 19,255, worst -123.2 ps
hold after repair (ps)                       -82.3, TNS -92,599
setup after the tree's repair (ps)           -29.8 (page port write-back state)
global route                                 no overflow, 13 extra rounds, 26 minutes
usage M2 / M3 / M4 / M5 / M6 / M7            39 / 52 / 41 / 50 / 38 / 37%
============================================ ==============

::

   final |  0 | 24483 |  0 | +1.6% | -82.312 | -92599.445 | u_page_port/u_buffer/g_entry[6].value[195]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the scan enable's paths to the pclk chain given ten cycles, the worst
setup after the tree is a functional path (-29.8 ps, against -369.1 ps in
top-7). Hold repair stopped with 19,000 endpoints still inside the margin.

Hold at the top's tree
----------------------

The tree's database of top-8 was taken apart on a scratch copy: the hold
buffers removed (which gave back the repair's start, -122.7 ps and 19,248
endpoints), every scan hop traced, and other chain orders tried and timed
at FF. None of these orders has been run in the flow yet.

- 64% of the hold buffers sit on scan hops. A hop can absorb about 12 ps of
  skew (31 ps of data delay less 8 ps of uncertainty, 5.3 ps of hold time
  and the 6 ps margin).
- Hops that stay under one clock gate fail 1% of the time, and hops under
  one leaf buffer never. Hops from one gated branch to another are 67% of
  all hops, and 77% of them fail, with 23 ps of skew on average. The tree
  builder puts the 104 clock gates on its macro tree, four to a leaf over up
  to 312 um, so the gates' mean latency at FF spreads from 222 to 293 ps,
  while inside one gate the spread is 2.7 ps.
- ``cts_post.tcl`` removes the tree builder's delay buffers by
  ``delaybuf_*``, which misses the hierarchical names: 12 of 29 are left.
- The SRAM clock copies stand 93 to 158 um from their pins, and the lane
  clock copies of u_lane1 and u_lane3 182 um. That unrepeated wire costs up
  to about 130 ps, well above the 0.25 ps/um counted, and the east lanes'
  clocks arrive about 70 ps after the west lanes' at FF.

================================================= ================= ===========
chain order (same placement and tree)              SI pins in margin  setup (ps)
================================================= ================= ===========
flow's order (by location)                        14,493            -30.3
grouped by clock gate at placement                508               -61.1
then ordered again after the tree, leaves by place 111               -69.5
then a BUFx2 at the launch of hops over 20 um     108               -30.3
================================================= ================= ===========

Hold repair on the last order met hold (+6.0 ps) with about 4,900 buffers,
against 24,483 and -82.3 ps in top-8. Shift mode was not timed and no shift
simulation was run on these orders. The next pass stitches by clock gate,
orders the chains again after the tree, repeats long scan hops, matches the
delay buffers by their full names, and checks each clock copy's arrival at
its pin after placing it.

Top-8 detailed route (stopped)
------------------------------

Detailed routing of top-8 began at 06:16 on 8 threads. Pin access took 22
minutes, and the first iteration had reached 80% after 95 minutes with
41,913 violations when the run was stopped, so the top has no GDS and no
whole sign-off run yet. The bound of ``DETAILED_ROUTE_END_ITERATION`` is the
index of the last iteration, so the bound of 1 would have run a second
iteration as long as the first. The lane ran three (0 to 2) for its bound
of 2.

Lane-7 sign-off
---------------

``signoff run signoff/lre_lane.toml -j 6 --record`` on the GDS of lane-7 took
49 minutes and ended in SIGNOFF FAIL: 18 checks passed and 9 failed. Its
figures are in ``signoff.csv`` and each miss is in the pending list.

=========== ===================================================================
check       result
=========== ===================================================================
slack       setup -40.1 ps (func, SS; the synchronized reset to a clock gate's
            enable in the page swap), hold -6.0 ps (FF, ``disp_data[10]`` to
            its input register)
electrical  116 pins over the 0.32 ns slew limit at SS (input buffers driving
            long wires), 8 scan ports without a buffer
clocks      9 clock pins over 60 ps of slew at TT, worst 243.4 ps
routing     the 3,480 violations of the bounded route, 438 shorts
lvs         183 shorts
drc         8 rules on M4 to M6 and V3 to V5, 271 markers in all
ir          0.774% (VDD) and 0.799% (VSS) against 0.5%
gatesim     all 22 runs stop at the first clock edges (below)
structure   ``test_mode`` unread (the lane does not use it)
=========== ===================================================================

Every gate-level run, from the synthesized and the final netlist, stops in
its first cycles on an assertion of the top's RTL, which the lane's bench is
built around: ``lre_watermark`` a_hold from the random starts and
``lre_apb_bridge`` a_no_early_ready from all ones. The reset synchronizers
come up released in those starts, so the assertions are armed before the
first reset, while the RTL runs start from zeros with reset asserted. The
assertions need to wait for the first reset. ``equiv`` (the netlist against
the RTL with the scan pins held) passed.

The structure check failed only on ``test_mode``. The lane's configuration
now allows that input with its reason, and ``--only structure`` on the same
netlist then passed. The whole run has not been repeated.
