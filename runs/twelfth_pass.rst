Twelfth pass: the lane's whole ECO stage with wire estimates and its sign-off, and a spread top placement (lane-20, top-18, top-19)
===================================================================================================================================

The build folder was lost with its machine again. Both levels were built
once more from a clean checkout (build folder ``/var/cache/lre-build20``,
outside the checkout), on a machine of 15 cores and 47 GB that ran this
pass's stages about 1.7 times as fast as the eleventh pass's (the lane's
detailed route 1 h 4 min against 1 h 47 min, the top's tree 42 min against
1 h 11 min).

CI
--

A dry run of ``.ci/run`` on a clean checkout of 4108934 with an empty HOME
ended CI PASS in 15 min 50 s, beside the lane's detailed route on 8
threads and the top's tree on 8.

Lane-20
-------

Lane-20 repeats lane-17 and lane-19 to the last digit up to its detailed
route: setup -10.372 ps after global route, and 13,208, 2,161, 1,524, 51,
9, 9 and 0 violations in its detailed route (1 h 3 min 53 s on 8 threads,
16.3 GB). Its ECO stage is the first whole one with the wire estimates of
69dddea, and its route sessions take twelve threads of their own
(``lre_lane_ECO_CORES``, 4108934), since they run beside the top's tree
and global route.

========================== ====================== ====================== ======================
                           round 1                round 2                round 3
========================== ====================== ====================== ======================
extraction at the start    -17.56 / -0.63 ps      -2.91 / -0.78 ps       -35.09 / -5.46 ps
repair, with estimated     +13.01 / +5.35 ps      +17.71 / +3.47 ps      +16.37 / +4.50 ps
wires (last pass)                                                        (second pass stopped,
                                                                         see below)
after detailed placement   +3.84 / -2.83 ps       +4.53 / -5.23 ps       +16.37 / +4.50 ps
cells changed, nets routed 707, 1,453             170, 332               15, 28
route (12 threads)         DRT-1231 on net5387    3,086, 248, 193, 7, 0  311, 129, 125, 2, 0
                           after 7 min, then      (22 min)               (19 min)
                           6,089, 512, 351, 8, 0
                           (28 min)
========================== ====================== ====================== ======================

Figures are worst setup / worst hold slack from the ECO's own extraction
and the level's SDC (estimates where the row says so). Round 1 is the same
as trial lane-18e of the tenth pass, and its routed result is that trial's
-2.91 / -0.78 ps.

Round 2 made setup worse once routed: -35.09 ps from ``in_bist_start`` to
the write data of the page buffer's SRAM ``g_slot[1].g_macro[0]``. The
memory-test start register drives, through ``wire7097`` (a BUFx3 with 16
loads, 35.3 fF and 200 ps of slew at SS) and two more buffers, an INVx2
with 44 loads and a BUFx2 with 31, which select the SRAMs' write data. The
round's estimate of the nets it changed did not foresee it; the third
round's repair closed it with four resized cells.

The third round stopped the stage the first time it ran: its second
estimate pass ended in ``repair_design`` with RSZ-0074 (the resizer could
not build the tree of net ``u_window/_2077_`` from the global router's
routes). The net's guides in the database are of the global router's
kind, so the cause is not the ECO's own guides; it is not found.
``flow/common/eco.tcl`` now keeps the repair before such a pass and goes on
(FLW-0955, bd86971); any other error still fails the stage. The same inputs
in a scratch session gave the warning, kept the first pass's +16.37 /
+4.50 ps and went on to placement, and the stage run again from its first
round on the committed flow repeated rounds 1 and 2 exactly and ended its
third round with 0 routing violations. The whole ECO stage took 1 h 25 min
(07:04 to 08:29 with the final stage and views), beside the top's placement
and tree.

Lane-20 sign-off
----------------

A whole ``signoff run signoff/lre_lane.toml -j 3`` (``make signoff-level
LEVEL=lre_lane SIGNOFF_CORES=3``) on lane-20's final database ended
**SIGNOFF PASS lre_lane: 28 passed** (not applicable: frozen, antenna,
rebuilt, levels, goals, faults) in 34 minutes: setup +12.96 ps, hold
+4.00 ps, 439,110 um of wire, 4,140.1 um2 of cells, 69.0 mW. Lane-18's
figures were +15.7 / +2.2 ps. The worst setup path is again the
memory-test start's fan-out, ``in_bist_start`` to ``wd_in[12]`` of
``u_pagebuf/g_slot[1].g_macro[1]`` (func, SS); the worst hold is
``pp_wcredit`` into ``in_wcredit`` (func, FF). Sign-off's static drop is
0.44% on VDD and 0.37% on VSS (limit 0.5%).

``make lane-liberty`` on lane-20's final views (with the early arcs of
ae31137) fails as forecast in the eleventh pass: 2 of 1,960 figures over
10 ps at each corner, ``disp_qcredit`` and ``disp_wcredit`` at their
earliest (11.8, 16.6 and 14.4 ps at SS, FF and TT), no port missing. Cause:
their output buffers (``output832``, ``output833``) stand 99.8 and 89.5 um
from their pins in the placed lane, so the port nets carry a long wire
inside the lane that the view's load tables do not follow; 89 of the 449
outputs have their buffer more than 20 um from the pin, and the others stay
within 10 ps. The fix in view is to place each output's buffer at its pin;
it has not been made or run.

Top-18 and top-19: pin density in the spine
-------------------------------------------

Top-18 repeated top-17 up to global route (wire 1,929,032 um, no overflow;
the tree 42 min, global route 35 min). Before its detailed route, its
global-route database was measured in 10 um squares: 192 of the spine's
381 squares held more than 1,200 signal pins, up to 1,800, where the
routed lane's densest square holds 1,230 and only one lane square exceeds
1,200. The top's cells fill 40% of the spine's 39,368 um2 of rows after
global placement (15,874 um2) and 46% after global route (17,979 um2), but
at a placement density of 0.65 with no padding they were packed into part
of it. Top-17's detailed route began with 73,874 violations, against the
lane's 13,208 at a density of 0.50 with one site of padding a side.

Top-19 (ebe2fb2) takes the lane's recipe: one site of padding a side
(16% on the top's average cell of 12.2 sites) and a density of 0.58, near
the padded cells' share of the free area after the tree and repair.

=============================== ===================== =====================
                                top-18 (0.65)         top-19 (0.58, padded)
=============================== ===================== =====================
spine squares over 1,200 pins   192 (global route)    62 (placement)
densest square                  1,800                 1,459
tree: hold buffers              as top-17             3,263 (4,140
                                                      endpoints), -7.27 ps
                                                      left
global route wire               1,929,032 um          2,008,759 um
overflow                        none                  none
setup after global route        -35.04 ps             -120.0 ps (64
(estimate)                                            endpoints)
hold after global route         +0.002 ps             +0.013 ps (207
(estimate)                                            buffers)
=============================== ===================== =====================

Spreading the spine cost timing. The repair after global route started at
-316.35 ps and left -120.0 ps at the enable of a clock gate of the
dispatch's lane-3 queue. Timed on the same database with placement
estimates, the worst core path runs from the dispatch's lane-0 header
entry to a counter of the parser through two HB4 hold cells (127 and 139
ps at SS) that the tree's hold repair placed, and its launch clock arrives
129 ps after its capture clock (765 against 636 ps): the spread spine gave
the tree a wider skew, whose hold repair then lengthened paths that had
no setup margin to spare.

Top-19's detailed route
-----------------------

Top-19's detailed route (12 threads, no iteration bound, a violation
report after every iteration from 47d79c2 and 2957e14) started at 09:23,
once the lane's sign-off had ended, since the two levels' routes do not fit
in memory together. Its first iteration took 33 min 19 s (31.8 GB at its
peak) and left 64,596 violations, against top-17's 73,874 (57 minutes on
the eleventh pass's slower machine): 13% fewer, where the squares over 1,200
pins fell from 192 to 62 (counted after global route in top-18 and after
placement in top-19, before the tree's 3,263 hold buffers). Spreading the
cells is therefore not the whole cause. The route was still running when this pass's figures were
taken, and ends with the session, so top-19 has no routed database either.
Its second iteration took about 35 minutes and left 13,173 violations
(top-17: 16,359). No report was written after the first iteration; the
report after the second is drawn by ``scripts/drc_map.py`` in
``runs/images/top19_drc_iter1.png`` (north up, lanes and staging memories
outlined in blue; summary in ``runs/images/top19_drc_iter1.txt``). Of the
13,173, 10,420 lie in the north half of the spine, and the densest squares
lie at x 220 to 260 um, y 200 to 260 um, just north of the staging column
(which ends at y 192 um) on the spine's east side, and around x 190 um, y
230 to 250 um. By type: end-of-line keep-outs on M2 (2,919), M4 (980) and
M3 (853), spacing on M3 (2,898), and 1,598 shorts on M2 to M4. The
south end, where top-9's violations lay, is no longer the worst. What the
logic north of the staging column is, and why it routes worse than the
denser south end, is not yet read.

A dry run of ``.ci/run`` on a clean checkout of 35885a6 with an empty HOME
ended CI PASS in 15 min 31 s beside this route.

What was not run
----------------

- No top ECO, final database, views or sign-off; no flat timing, top IR
  map, ``make handoff`` or release; no timed ``make signoff`` from a clean
  checkout.
- No lane run with its output buffers placed at their pins.
