Fourth pass: outline, placement density, grids and clock copies (lane-10, top-10)
=================================================================================

The fourth pass rebuilds both levels from the frozen RTL with the corrected
plan: a lane outline at 54% placed, a spine sized from the top's own cells,
placement density set from the area each level has, both grids sized from
the workload's current, one small SRAM clock copy for each macro aimed at
both corners, and the crossing bus held at its edges. Runs lane-10 and
top-10 were built in one build folder from commit 7d885da onward, with the
lane on 6 threads and the top on 8.

Outline
-------

The lane-8 figures (3,749 um2 of placed cells and taps, 8,146 um2 of macros)
give a core of 22,028 um2 at 54%. At a width of 0.9 of the height the lane is
142.992 x 158.76 um. The top-9 figure of 18,682 um2 of cells after the tree
needs 37,364 um2 of placeable spine at 50%, and the widest die within the
aspect limit, 430.704 x 331.56 um, gives 37,414 um2.

================================== ================= =================
figure                             lane-8, top-9     lane-10, top-10
================================== ================= =================
lane die (um)                      139.968 x 156.06  142.992 x 158.76
lane placed utilization            56.09%            54.03%
top die (um)                       406.944 x 326.16  430.704 x 331.56
die area (um2)                     132,729           142,804
aspect                             1.248             1.299
channel between stacked lanes      10.02 um          10.008 um
spine placeable area               30,939 um2        37,414 um2
spine utilization                  60.4% (tree)      42.9% (placement)
================================== ================= =================

The floorplan check (``scripts/check_floorplan.tcl``) now holds the aspect,
the die area, the channel and the spine utilization at the top, and lane
utilization within one point of 54%. On top-9's tree database it failed the
spine utilization (60.4%), and on top-10's placed database it passes every
item.

Lane placement density
----------------------

The lane's cells fill 36% of the area outside its macros, halos and
channels, but global placement packed them at a target density of 0.62.
Lane-10 pads every cell by one site a side and places at a density of 0.50,
and raises global route's reserve on M2 to 40% and on M3 to 30%.

::

   [INFO GPL-0019] Utilization:                    44.013 %
   [INFO GPL-0023] Placement target density:       0.5000

A short detailed-route trial ran from the first lane-10 global route (before
the final clock copies and the M5 straps below, so on a placement of the
same settings), one iteration on 5 threads beside other runs:

================================== ================= =================
detailed route, iteration 0        lane-8            lane-10 trial
================================== ================= =================
violations                         18,310            12,251
eolKeepOut on M2                   1,059 (iter. 2)   3,609
time                               33 min (6 thr.)   44 min (5 thr.)
================================== ================= =================

With the higher reserve, global route now sees the crowding over the apply
unit that it missed before: its overflow there took 16 extra rounds to
clear in the trial and 40 in the final placement, against none before.

Lane-10's own detailed route (6 threads, no iteration bound, beside other
runs) then ran:

================================== ================= =================
detailed route                     lane-8            lane-10
================================== ================= =================
iteration 0                        18,310 (33 min)   14,084 (45 min)
iteration 1                        4,197 (49 min)    2,685 (66 min)
iteration 2                        3,754 (38 min)    2,537 at 40%, stopped
================================== ================= =================

::

   [INFO DRT-0199]   Number of violations = 2685.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing        7     34      0    576      0    100      0     17      0      3
   eolKeepOut           0    726      0    136      0    194      0     18      0      3

Padding and the lower density took a third off what the first two
iterations leave, and M2's end-of-line keep-outs, the largest class before,
from 3,735 to 726. The kernel stopped the route in its third iteration for
want of memory (``Out of memory: Killed process ... openroad.bin``, 16 GB),
while a trial of the ECO route below took 18 GB beside it, so lane-10 has
not reached GDS. Whether the route converges is open.

SRAM clock copies
-----------------

In run lane-9 the copies stood at each macro's pins but were fed from any
tree net, at the slow corner's estimate alone, and missed their aim by up to
110 ps at SS and 98 ps at FF. They were also copies of 24-times leaf
buffers, two at each record-queue macro, which set the lane's worst drop.
``flow/common/cts_post.tcl`` now gives each macro one copy (``BUFx6f``, or an
inverter where the leaf inverts), at the pins, fed from the free-running
branch that clocks most of its write registers. Clock gates on the way are
passed through their clock input, so that no copy sees a gated clock. Each
level of that branch is timed at both corners, all copies in one timing
update a level, and the level with the smallest miss is kept.

A first version fed the copies from a buffer chosen anywhere near the write
registers and corrected them three times on measured misses. Its copies
ended 130 ps late at SS, because one copy's measured miss was added to every
candidate. A second version stood the copies beside the tree buffer and let
them drive the long wire: up to 97 ps late at FF. Both were tried on a copy
of the lane-10 placement and dropped.

::

   [INFO FLW-0914] clock tree: u_check/u_table/g_256x128.u_macro/clk fed from the input of clkbuf_0_clk, slow 330.8 ps for 321.5, fast 174.1 ps for 176.0
   [INFO FLW-0914] clock tree: u_queue.g_macro\[3\].u_regfile/u_macro/wclk fed from the input of clkbuf_3_5_0_clk_regs, slow 305.1 ps for 251.1, fast 184.8 ps for 136.8

========================================= ================= =================
figure                                    lane-9            lane-10
========================================= ================= =================
copies                                    17 (BUFx24)       13 (BUFx6f)
worst miss at SS / FF                     110 / 98 ps       54 / 48 ps
hold endpoints / buffers after the tree   932 / 1,185       945 / 1,070
setup / hold after the tree (estimate)    +44.9 / +6.0 ps   +16.1 / +5.1 ps
========================================= ================= =================

The record queue's write registers sit behind clock gates that the tree
builder brings out about 50 ps earlier than any free-running net near the
queue, so those four copies stay 45 to 54 ps late. This is left to the
timing repair and is open.

Top grid
--------

Run top-9 dropped 8.9% at sign-off against 1.9%, with one feed point a bump
and M8 and M9 straps of 1.6 um a net every 25 um (6.3 ohm/sq a net). Top-10
makes M8 and M9 two thirds power (2 um straps of alternate nets every 3 um,
1.2 ohm/sq a net), feeds each bump on every M9 strap of its net under its
pad (330 VDD and 315 VSS points for 48 bumps), makes M7 over the lanes
0.544 um every 2.7 um, and gives the V6 arrays the cut pitch that the deck
wants. pdngen first stopped on a strip of core grid below the lanes that it
could not repair (PDN-0179), so the lane grid's halo now reaches the core
edge above and below the lanes.

The project's IR map (``scripts/ir_maps.tcl``) was run on the placed top
before routing, with M8 and M9 at M7's sheet resistance as sign-off takes
them, and the feed points above:

================================== ================= =================
placed top, at 1.25 x map power    spine M5 5.4 um,  spine M5 2.7 um,
                                   M7 10.8 um        M7 5.4 um
================================== ================= =================
worst VDD drop                     15.20 mV (2.41%)  9.54 mV (1.51%)
worst VSS drop                     17.4 mV (2.76%)   8.61 mV (1.37%)
average VDD drop                   2.09 mV           1.54 mV
verdict at 2.375%                  FAIL              PASS
worst drop at a lane's pins        5.7 mV            5.7 mV
where the worst lies               spine clock gates page-port clock gates
================================== ================= =================

Both maps show the drop set by the rails and via stacks under a few clock
gates of high current, not by the straps: the average is a tenth of the
worst, and the M7 map over the lanes stays under 6 mV. The second run's
three worst cells are clock gates of the page port's write buffer side by
side on one rail, so the top now pads clock gates by four sites a side at
every legalization. That change is not yet placed.

The second run's maps are ``runs/images/top10_placed_ir_vdd.png`` and
``runs/images/top10_placed_ir_vss.png`` (drawn on M7).

The map's power is an estimate (one activity figure for every net that is
not a clock, at SS): 136 mW for the block, against 327.8 mW that sign-off
measured in run top-9 from the workload's gate-level activity. Scaled to
sign-off's power, the second map's worst drop would be about 2.6% of 0.7 V
and the lanes' pins about 1.6%, so the top's grid is judged again by
sign-off's ``ir`` check on the routed top.

Clock trees of lane-10 and top-10
---------------------------------

The spread lane has a longer tree: its registers' mean clock latency at the
clock-tree stage is 359 ps at SS (placement parasitics, ``cts_views``),
against 245 ps in lane-8. Its registers spread from 375 to 500 ps at SS
around a mean of 450 ps, and the input registers by the spine edge sit at
the early end: ``in_data[213]`` is clocked at 379.3 ps against a mean of
480.9 ps at SS, but 11.9 ps after the mean at FF. The port budgets are
referred to the mean, so these registers need hold buffers at FF that then
cost setup at SS:

::

   -117.1   slack (VIOLATED)   disp_data[213] -> in_data[213]$_DFF_P_/D, ten buffers on the input (lane-10 after global route)
   [INFO FLW-0009] Clock core_clk slack -297.791

The top's tree drives the lanes' clock pins early by the lanes' insertion
delay. With 359 ps in the lane and a mean of 425.6 ps for the top's own
registers, the pins are wanted at 66.6 ps, but the earliest net is the clock
port buffer's, at 121.7 ps, so the lanes are clocked 55 ps late. The
repair after the tree then inserted 32,642 hold buffers at the top, against
17,486 in top-9, and left setup at -76.4 ps on ``scan_out[24]``. The
staging SRAMs' copies are 50 to 106 ps early at SS even from the leaf of
their write registers' branch, since those registers sit behind clock
gates; a copy cannot yet be made later than its branch's leaf.

The shift-mode hold stage (``flow/common/shift_hold.tcl``) ran on top-10's
tree: 126 endpoints from the APB bridge into the register file missed hold
in shift mode by up to 118.7 ps, and 249 buffers brought the worst to
-0.01 ps.

These are open and set the next pass: an insertion-delay budget for the
lane that the top's tree can meet, the lane's port registers at the mean at
both corners, and copies that can be delayed past their branch's leaf.

Timing ECO on the routed lane
-----------------------------

``flow/common/eco.tcl`` repairs the routed block with extracted parasitics
and routes again only the nets that the repair touched, each with guides of
its own (its pins' gcells on M1 and M2, and the box around them on M2 to
M4); every other net keeps its wires and guides. It was tried on a copy of
run lane-9's routed database (4 threads, beside other runs):

====================================== ===================================
step                                   result
====================================== ===================================
extracted slack, setup / hold          -45.84 / -33.73 ps
repair                                 6 resized (5 threshold swaps), 1 pin
                                       swap, 43 hold buffers
estimated slack after the repair       +3.51 / +2.02 ps
cells added, moved or resized          150
nets routed again                      273
detailed route, iteration 0            730,358 violations at 30% to 40%
====================================== ===================================

The resizer needs the global router in incremental mode, or it crashes when
it swaps pins (``grt::GlobalRouter::addDirtyNet``). With the detailed route
in the same session, and again with it in a session of its own that read
the repaired database, the router routed every net again, with the same
730,358 violations at 30% of the first iteration, so both runs were stopped.
One of these runs, at 18 GB, took the memory that stopped lane-10's route.
Three probes found the cause. On the same routed database, the wires of
63 nets removed and every guide kept, one iteration left 1,207 violations
at 30%, so the router keeps routed nets as such. With the touched nets'
own guides kept as well and only added to, the ECO's route still reached
730,256 violations at 30%, so the guides were not the cause. The repair
session had extracted the routed wires in the database that it then wrote.
With the extraction moved to a session of its own, whose SPEF the repair
session reads, the ECO's route kept the untouched nets:

====================================== ===================================
ECO route, first iteration             violations
====================================== ===================================
extraction in the repair session       730,358 at 30%
extraction in a session of its own     1,626 at 40%, 4,740 at the end,
                                       3,721 after the second iteration
lane-9 before the ECO                  3,662
====================================== ===================================

The stage (``make lane-eco``, ``make top-eco``) now runs between the route
and the final stage at both levels. Its route added about 1,100 violations
to lane-9's unconverged routing in its first iteration and settled all but
59 of them in its second, after which the trial was stopped. The ECO on a
converged block is still to be seen.
