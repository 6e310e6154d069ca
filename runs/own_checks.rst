Project checks: SLVT share, lane utilization, page-table path, watermark latency and IR maps
============================================================================================

Five targets of the customer's requirements are not measured by sign-off, so
the project measures them with its own scripts (*Aegir-LRE specification*,
Targets). Each script prints its figure and a ``PASS`` or ``FAIL`` line, and
exits non-zero on a miss or when an input is missing or unreadable. They run
from ``mk/checks.mk``:

- ``make checks`` runs all five on the final databases (``6_final.odb``),
  ``make checks CHECK_STAGE=3_place`` on the placed ones.
- ``make checks-bad`` makes a bad input for each script under
  ``build/checks`` and passes only when the script fails on it for the
  expected reason.

The routed databases of both levels were still being built while this record
was written, so every figure below comes from the placed databases:

- the lane's ``3_place.odb`` written at 22:29, RTL 494e2e9 (``WINDOW_DEPTH``
  12), MD5 665fc4c9
- the top's ``3_place.odb`` written at 22:58, RTL 1d7f42f, MD5 0f0e89bc
- for the lane's IR map also its ``4_cts.odb`` written at 23:29, MD5
  9d8e90d5, the first lane database with a clock tree

The workload activity comes from the bench of 2a9e860 on RTL 1d7f42f.

Results
-------

======================= ================================ ===================== =======
check                   figure                           limit                 verdict
======================= ================================ ===================== =======
``slvt_share``          0.00% (0 of 196,614 instances)   at most 28%           PASS
``lane_utilization``    55.79% at placement              54% +- 2 points       PASS
``table_path``          one cycle, slack +261.0 ps       one cycle, slack >= 0 PASS
``watermark_latency``   6 cycles                         at most 8             PASS
``ir_maps``, lane       0.759% VDD, 0.824% VSS (tree)    0.625%                FAIL
``ir_maps``, top        4.746% VDD, 4.714% VSS           2.375%                FAIL
======================= ================================ ===================== =======

SLVT share
~~~~~~~~~~

Instances are counted by the threshold suffix of their master (``_SL``,
``_L``, ``_R``), with fill, taps, decap, SRAMs and lanes left out. The total
is the top's own cells and four times the lane's. The flow maps to LVT and
RVT only, so the share is zero.

=================== ======== ======== ======== ========
level               SLVT     LVT      RVT      cells
=================== ======== ======== ======== ========
lane (one)          0        11,198   15,502   26,700
top (own cells)     0        39,353   50,461   89,814
top and four lanes  0                          196,614
=================== ======== ======== ======== ========

Lane utilization
~~~~~~~~~~~~~~~~

Utilization is standard cells and taps plus macros over the core, as the
floorplan is sized (*Aegir-LRE specification*, Floorplan). The placed lane is
the RTL-freeze point and the only database judged. Later ones are shown. We
hold it to 54% +- 2 points, which is what the accepted window depths allow:
12 to 20 entries around the planned 16 (*Aegir-LRE partition hand-off
sheet*, Function), and four entries moved the placed lane by 2.3 points
(58.1% at 16 in run lane-2, 55.8% at 12 in run lane-3). The floorplan check
in CI allows 3 points, so this check is the tighter one.

=========== ======== ====== ========= ========== ========= =======
database    cells    taps   cells um2 macros um2 core um2  util
=========== ======== ====== ========= ========== ========= =======
3_place     26,700   3,628  3,687     8,146      21,209    55.79%
4_cts       34,083   3,628  4,468     8,146      21,209    59.48%
=========== ======== ====== ========= ========== ========= =======

The clock tree and hold repair add 7,383 cells and 781 um2 (3.7 points).

Page-table path
~~~~~~~~~~~~~~~

OpenSTA reads the lane with the slow Liberty views, the ``func`` constraints
(scan held off, 5% OCV, 30 ps setup uncertainty) and the placement estimate
of the wires, with ideal clocks. A routed lane is read with its extracted
wires and propagated clocks. The script times the paths from the page-table
macro's outputs to the data pin of ``u_check/decision_skip``, split by the
field that they start from. It checks that the worst is a register setup check captured one
period after launch, and that the constraints as the timer holds them carry
no ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
``set_min_delay`` or ``set_disable_timing`` at all.

=============== ========== ===========================================
field           slack ps   start pin
=============== ========== ===========================================
LSN compare     +343.6     ``rd_out[54]``
tag match       +261.0     ``rd_out[78]``
valid           +382.3     ``rd_out[96]``
=============== ========== ===========================================

::

  launch 0.0 ps, capture 1000.0 ps, period 1000.0 ps: 1.00 cycles
  table_path: PASS page-table check in one cycle, worst slack 261.0 ps, no path exception

The tag path runs through eight cells (an XOR, five AND gates, an AO211 and
an AO21) and arrives at 674.5 ps against a required time of 935.5 ps.

The lane's clock-tree database was also read through the script's netlist
and SPEF branch, with a netlist and a placement-estimate SPEF written from
``4_cts.odb`` and the clocks propagated. The macro's clock arrives through
``clkbuf_macro_0`` at 177.8 ps and the decision register's at 144.4 ps, and
the worst path keeps one cycle at +254.3 ps:

=========================================== ============ =============
database, clocks                            tag match    LSN compare
=========================================== ============ =============
``3_place.odb``, ideal                      +261.0 ps    +343.6 ps
``4_cts.odb``, propagated                   +254.3 ps    +336.3 ps
=========================================== ============ =============

Watermark latency
~~~~~~~~~~~~~~~~~

The RTL asserts the latency in every bench run: two cycles from a window
entry's done state to the lane's report, and three from the spine's receive
registers to ``wmark_lsn``. The bench prints no latency figure, so the script
takes the ``+test=workload`` log only as the record that those assertions
held (it must end in ``BENCH PASS`` with no assertion message), and counts the
latency in the netlists. A breadth-first search from the window entries'
``entry_open`` flip-flops, whose clearing marks an entry done, counts the
register stages to each bit of ``wm_lsn`` and ``wm_valid`` in the lane, and
from the lanes' ``wm_*`` pins to each bit of ``wmark_lsn`` and
``wmark_valid`` at the top. A path through a scan, clock or clock-gate pin
ends there. The count is the fewest stages at which the apply can first show
at the port. That the value shown then is right is the assertions' part.

=============================================== ======
stages                                          cycles
=============================================== ======
lane, entry done to ``wm_lsn`` and ``wm_valid``  2
top, lane ``wm_*`` pins to ``wmark_*``           4
total                                           6
=============================================== ======

This matches the specification's budget of 6 (*Aegir-LRE specification*,
Watermark). The log was the workload run made at 22:05 on RTL 1d7f42f.

IR maps
~~~~~~~

Each level is analysed in two OpenROAD sessions. The first times the level
with its Liberty views and writes each cell's power. The second reads the
database with no cell's Liberty, gives every cell 1.25 times its power, every
macro 1.25 times the requirements' figure and, at the top, every lane 1.25
times the lane's own total, and runs ``analyze_power_grid`` on VDD and VSS.
The drop is given in percent of 0.63 V, the slow corner's supply. The maps are
drawn on M1 in the lane and on M7 at the top and copied to ``doc/images`` by
the same make target.

The logic's power is an estimate, because one activity is given to every net
that is not a clock. The bench writes no files, so ``make workload-activity``
builds it a second time under a wrapper that dumps every signal, repeats the
``+test=workload`` run and reads the VCD with ``scripts/ir_maps.py``. The
activity of a level is the toggles per bit per cycle of its RTL signals,
clocks and parameters left out, in the busiest window of 1,000 cycles of the
32,518. Wire loads are the placement estimate, and the placed databases have
no clock tree.

======= ======== ================== ==================
level   bits     mean of the run    busiest window
======= ======== ================== ==================
lanes   95,061   0.0319             0.0463 (used)
top     71,841   0.0256             0.0311 (used)
======= ======== ================== ==================

The first pass assumed 0.2 on every net instead. On the earlier placements
(lane of 21:59, top of run top-5) it gave 11.36 mW of lane logic and
59.51 mW of top logic, and drops of 1.283% and 0.944% in the lane and 5.889%
and 6.175% at the top. The measured activity is lower, so it moves the top's
figure most, and both levels still miss.

Macro power figures used (*Aegir-LRE partition hand-off sheet*, Power),
every macro active:

==================== ===== ========== ============= ===============
macro                count mW each    mW at peak    mW at 1.25 x
==================== ===== ========== ============= ===============
fakeram_256x64       32    1.2        38.4          48.0
fakeregfile_128x64   16    1.2        19.2          24.0
fakeram_256x128      4     2.0        8.0           10.0
fakeram7_64x256      4     2.5        10.0          12.5
total                56               75.6          94.5
==================== ===== ========== ============= ===============

Power per level:

==================================== =========== =============
part                                 mW at peak  mW at 1.25 x
==================================== =========== =============
lane logic, 30,328 cells             6.33        7.91
lane macros                          16.40       20.50
lane total                           22.73       28.41
lane logic with the tree, 37,711     13.98       17.48
lane total with the tree             30.38       37.98
top logic, 94,428 cells              34.41       43.01
top macros                           10.00       12.50
four lanes                           90.93       113.66
top total                            135.33      169.16
==================================== =========== =============

The top was analysed with the placed lane's total. With the tree's total the
four lanes carry 121.5 mW instead of 90.9 mW at peak, so the top's drop will
rise further once it is read with routed lanes.

Worst static drop at 1.25 times peak:

============== ==== ========= ========= ========== =========
database       rail drop mV   drop      limit      verdict
============== ==== ========= ========= ========== =========
lane, placed   VDD  6.24      0.990%    0.625%     FAIL
lane, placed   VSS  8.76      1.390%    0.625%     FAIL
lane, tree     VDD  4.78      0.759%    0.625%     FAIL
lane, tree     VSS  5.19      0.824%    0.625%     FAIL
top, placed    VDD  29.90     4.746%    2.375%     FAIL
top, placed    VSS  29.70     4.714%    2.375%     FAIL
============== ==== ========= ========= ========== =========

.. image:: ../doc/images/lre_lane_ir_vdd.png
   :width: 45%
.. image:: ../doc/images/lre_top_ir_vdd.png
   :width: 50%

In the placed lane the drop stays below about 2 mV over most of the area. The
worst points are the clock gates, above all the apply unit's read gate
(0.10 mW) and the page buffer's write-data gates, each of which drives its
whole bank of flip-flops directly before the clock tree is built. The 25
clock gates take 0.67 mW, a tenth of the lane's logic, at 25 points. We
therefore read the lane again on its clock-tree database, where the tree's
buffers carry that load:

======================== ============ ============ ========== ==========
lane database            cells        logic mW     VDD        VSS
======================== ============ ============ ========== ==========
``3_place.odb``          30,328       6.33         0.990%     1.390%
``4_cts.odb``            37,711       13.98        0.759%     0.824%
======================== ============ ============ ========== ==========

The tree and the hold buffers double the logic's power, but spread it, so
the drop falls. The worst points are now the clock buffers of the macros
(``clkbuf_macro_1`` to ``_4``), placed in the channels between the north
macros at the core's top edge (y = 155 um), and the lane still misses its
share by about a third. The maps in ``doc/images`` are those of ``4_cts.odb``.
The routed lane has to be read again.

At the top the drop is high everywhere, not only at a few cells, and it is
lowest right at the bumps. The current enters at one grid node a bump and
spreads through the M9 and M8 straps (1.6 um wide at a 25 um pitch). At the
extraction rules' 8.9e-3 kohm per um on the 40 nm reference width, M9 is
about 0.36 ohm a square, so 25 um of strap is about 5.6 ohm, and about 11 mA
flows from each of the 24 bumps of a rail. The worst points are a clock gate
of dispatch's lane FIFO and the lanes' own supply pins (``u_lane0`` at
600.2 mV). The top's grid, not the analysis, has to change: wider or more M8
and M9 straps, or feed points spread over each bump's pad.

Bad inputs
----------

Each ``-bad`` target was run and failed as it must. The bad inputs are made
at run time under ``build/checks`` by the files in ``tests/cases``.

========================== ============================================== =========================================
target                     bad input                                      failing line (after ``FAIL``)
========================== ============================================== =========================================
``slvt-share-bad``         the lane with every third logic cell moved to  SLVT share 33.33% is above 28%
                           its SLVT twin (``checks_slvt_bad.tcl``)
``lane-utilization-bad``   the placed lane with unconnected buffers over  utilization outside 54% +- 2 points
                           4% of the core                                 (59.85%)
                           (``checks_utilization_bad.tcl``)
``table-path-bad``         the ``func`` constraints with a two-cycle      page-table check path, listing the
                           setup from the macro                           exception and 2.00 cycles
                           (``checks_table_multicycle.sdc``)
``watermark-latency-bad``  the workload log with a latency assertion      the bench run did not pass cleanly
                           message (``checks_watermark_log.sed``)
``ir-maps-bad``            the lane without its VDD straps on M5          analysis of VDD stopped: PSM-0069
                           (``checks_ir_bad.tcl``)
========================== ============================================== =========================================

A missing database fails as well, for example ``make slvt-share`` before the
routed lane exists: ``slvt_share: FAIL .../6_final.odb is missing or
unreadable``.

Not checked
-----------

- ``make checks`` as one command. Its targets were run one by one with
  ``CHECK_STAGE=3_place`` (the lane's IR map also with ``4_cts``), and
  ``make checks-bad CHECK_STAGE=3_place`` was run as one command and passed.
- None of the five on the routed databases. The lane's global route was
  started twice in this period and ended without writing a database, and
  the top was still at its clock tree.
- Sign-off's extracted SPEF of the lane, which ``table-path`` prefers when it
  exists, was not there, so the page-table path was timed with the placement
  estimate. The netlist and SPEF branch of the script was run on a netlist
  and SPEF written from the placed lane. With ideal clocks it gave the same
  +261.0 ps. For routed inputs the script now propagates the clocks, as
  sign-off does, and on that placed netlist without a tree the one clock net
  of 752 loads then reads -221.7 ps, so that branch means something only on
  a routed lane. The branch that extracts a routed database itself has not
  run yet.
- The IR maps rest on one activity per level taken from the RTL signals of
  the workload run, not on a gate-level activity file. The SRAMs' Liberty
  views do carry internal power (47.5 mW for the lane's 13 macros at the
  lane's activity), against the requirements' statement that the models
  carry none. We use the requirements' figures and leave the Liberty figure
  out.
- ``scripts/bump_sources.tcl`` stops on the current top grid, because the
  bottom row of VDD bumps (y = 38.08 um) lies 0.8 um below the ends of the M9
  VDD straps (38.88 um). ``ir_maps`` therefore places its feed points itself
  from the bump array in ``flow/lre_top/bumps.tcl``, one a bump on the
  nearest node of the bump's net.

Lane final (run lane-7)
-----------------------

The checks that read the lane ran on its final database (RTL 8929d9b). The
SLVT share and watermark latency also read a top database, which was the
global-route database of run top-8, since the top has no final one yet.

================== ================================================ =======
check              figure                                           verdict
================== ================================================ =======
lane utilization   56.07% placed, 61.13% final (shown only)         FAIL
SLVT share         0.00% at each level and in all                   PASS
page-table path    +370.6 ps in one cycle, no exception             PASS
watermark latency  6 cycles, limit 8                                PASS
IR map of the lane 0.898% (VSS) at 1.25 times peak, limit 0.625%    FAIL
================== ================================================ =======

The page-table path was timed on the final database with the script's own
extraction (``rcx_patterns.rules``) and propagated clocks, since sign-off's
slow-corner SPEF was not where ``table-path`` looks for it. The lane's
utilization moved from 55.81% (run lane-6) to 56.07% with the 112 flops of
the memory test's two-cycle compare, just outside the band of 2 points.

Final databases of lane-8 and top-9
-----------------------------------

The checks ran on the final databases of runs lane-8 and top-9 (RTL
8929d9b), the top's with the lane-8 views.

================== ================================================ =======
check              figure                                           verdict
================== ================================================ =======
lane utilization   56.09% placed, 60.25% final (shown only)         FAIL
SLVT share         0.00% of 253,087 instances (lane 35,361, top     PASS
                   111,643)
page-table path    +368.3 ps in one cycle, no exception             PASS
watermark latency  6 cycles, limit 8                                PASS
IR map of the lane 1.503% (VSS), 1.154% (VDD), limit 0.625%         FAIL
IR map of the top  6.825% (VSS), 6.429% (VDD), limit 2.375%         FAIL
================== ================================================ =======

The lane's worst drop moved from 0.898% (lane-7) to 1.503%, in the channel
beside the page table where the SRAM clock copies (BUFx24) stand together
beside their tree buffers. The routed top drops 6.8% at 1.25 times peak,
against 4.75% on the placed top of run top-6, which had neither the clock
tree nor its 17,486 hold buffers nor routed wire loads. The spine's current
reaches the bumps only through M7 straps at 10.8 um and the 1.6 um M8 and M9
straps at 25 um.
