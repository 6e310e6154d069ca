Seventeenth pass: short-edge gaps measured over the whole die
=============================================================

The first final top (top-20 with its change-only ECO, run top-20-eco4,
``runs/sixteenth_pass.rst``) breaks the kit's M3.S.6, the corner-to-corner
spacing of 20 nm between two M3 polygons (*ASAP7 design rule manual*, M1-M3
Design Rules), at (151.407, 99.120) um, between ``_1770_`` and ``_1799_``.
It is the corner spacing that the top's ECO route left after its fourth
held pass. The router's marker there is 18 x 3 nm: two line ends on
adjacent M3 tracks, 18 nm apart across the tracks and 3 nm along them, so
about 18.2 nm corner to corner. Sign-off's routing check reports it
(pending row ``lre_top:routing``); its drc check of top-20-eco4 lists no
M3.S.6 marker. This pass adds a check of the project's own that measures
such gaps over the whole die, and lets the top's ECO route more held passes.

The build folder of the sixteenth pass was gone: the machine was a new one,
so both levels were built again from committed files: ``make -j2
lane-final lane-final-views top-groute top-resynth`` on 6c1a386 took
2 h 51 min, and ``make top-final`` after it 3 h 2 min (runs lane-22 and
top-21, below).

The check: make metal-gaps
--------------------------

``scripts/metal_gaps.py`` reads a GDS with KLayout's database module and
measures, between different merged polygons of one metal layer, shielded,
with whole edges:

==================== ============================================== ======
rules                gap                                            limit
==================== ============================================== ======
M1-M3 S.2            one edge up to 36 nm, the other longer          25 nm
M1-M3 S.3            both edges 24 to 36 nm                          27 nm
M1-M3 S.4, S.5       one edge under 24 nm, the other up to 36 nm     31 nm
M1-M3 S.6            corner to corner, Euclidean                     20 nm
M4-M7 S.2            edges across the routing direction, along it    40 nm
M4-M7 S.3            line ends on adjacent tracks, no common run     40 nm
M8-M9 S.2, S.3       one or both edges under 80 nm                   43, 46
==================== ============================================== ======

M5 and M7 route vertically, so their directions are turned (*ASAP7 design
rule manual*, M4-M5 Design Rules). "Adjacent tracks" is taken as an
across-track gap below one track pitch (48 nm on M4 and M5, 64 nm on M6
and M7), as the manual's figure of M4.S.1 to M4.S.5 draws it. Side-to-side
spacing and the width- and length-dependent rules (M4.S.4, M4.S.5, M8.S.4
to M8.S.8) are not measured here.

A rule that a stock block of the platform breaks too is shown and not
judged, as sign-off does with its deck. The stock block is the flow's own
gcd on ASAP7, built by the flow under ``build/stock/gcd`` when the check
first runs (2 minutes on 4 threads). It breaks four of the rules:

.. code-block:: text

   metal_gaps: stock block .../build/stock/gcd/results/asap7/gcd/base/6_final.gds (top cell gcd): 14357 metal shapes; rules it breaks, not judged: M1.S.2 (70), M1.S.4 (19), M1.S.6 (17), M3.S.2 (8)

Its M1 markers lie between the library cells' own M1 and the router's M1
via pads beside them; its M3.S.2 markers are the 34 nm ends of the power
grid's M3 via pads (``VIA_VIA23_1_3_36_36``) 21 nm from a signal wire, where
the technology LEF takes only an edge under 25 nm as a line end.

``make metal-gaps-bad`` passes. A layout written by
``tests/cases/metal_gaps_case.py`` with one gap under each kind of limit
(M3 corner to corner at 18.2 nm, like the top's, M2 tip to tip at 25 nm, M2
tip to side at 22 nm, M4 tip to tip along a track and on adjacent tracks at
30 nm, M8 at 40 nm) fails with exactly those six markers; the same shapes
moved to their limits pass, with two M2 wires side by side at 18 nm beside
them; a missing layout fails:

.. code-block:: text

   metal_gaps_bad: FAIL 6 short-edge gaps below their limits in judged rules
   metal_gaps_good: PASS no short-edge gap below its limit in a judged rule in 1 layouts
   metal_gaps_missing: FAIL a layout could not be checked

``make metal-gaps`` runs on both final GDS files and is part of ``make
checks``, and so of ``make signoff``'s own checks.

On the lane (run lane-22)
-------------------------

Run lane-22 is the lane's flow of 6c1a386 from an empty build folder on
this pass's machine (route 53 min, ECO in three rounds 1 h 43 min, final
2 min; the route and the ECO's last route end with 0 violations; the third
round's estimate after repair is +16.22 ps setup and +3.35 ps hold). Its
whole sign-off has not run. ``scripts/metal_gaps.py`` on its final GDS,
whole die, took 69 s and 0.6 GB on 4 threads:

.. code-block:: text

   metal_gaps_lane: build/flow/lre_lane/results/asap7/lre_lane/base/6_final.gds (top cell lre_lane): 1937589 metal shapes
   metal_gaps_lane: lre_lane M1.S.2: 3334 markers, smallest gap 18.0 nm (limit 25 nm), not judged (stock block breaks it)
   metal_gaps_lane: lre_lane M1.S.4: 2761 markers, smallest gap 19.0 nm (limit 31 nm), not judged (stock block breaks it)
   metal_gaps_lane: lre_lane M1.S.5: 19 markers, smallest gap 26.0 nm (limit 31 nm), judged
   metal_gaps_lane: lre_lane M1.S.6: 1841 markers, smallest gap 19.3 nm (limit 20 nm), not judged (stock block breaks it)
   metal_gaps_lane: lre_lane M3.S.2: 4056 markers, smallest gap 21.0 nm (limit 25 nm), not judged (stock block breaks it)
   metal_gaps_lane: lre_lane M4.S.3: 44 markers, smallest gap 1.0 nm (limit 40 nm), judged
   metal_gaps_lane: FAIL 63 short-edge gaps below their limits in judged rules

No M2 or M3 corner spacing and no tip gap on M2, M3 or M5 to M9. The
judged markers are misses of the lane's layout, listed in the README:

- M1.S.5, 19 markers (26 to 30 nm, limit 31 nm): the router's M1 via pads
  (``VIA_VIA12``) beside library cells' M1, the same kind as the M1
  markers that the stock block has under S.2, S.4 and S.6, which are not
  judged; the stock block happens to have no S.5 pair.
- M4.S.3, 44 markers: 42 between the lane grid's M4 via pads
  (``VIA_VIA45_1_2_58_58``, off the routing tracks, 42 nm across from a
  signal's M4) and the line end of a signal's ``VIA_VIA34`` pad, 9 to 28 nm
  along the track; and 2 at the lane's east edge, (142.764, 69.732) and
  (142.764, 69.780) um, where two M4 wires end at x = 142.764 um on the
  tracks on either side of an output's M4, which starts 1 nm further east.

The router takes neither as a violation (the lane's route and its ECO end
with 0). Whether lane-21, whose whole sign-off passed, has the same markers
is not known: its GDS is not on this machine.

The top's ECO route (run top-21)
--------------------------------

Each check of a held pass in top-20-eco4 found corner spacings between a
routed net and a held neighbour, and the next pass routed both nets of
each again: 7, 5, 6 and 1 violations on the routed nets after passes 1 to
4. From 6c1a386 the number of held passes is a setting
(``LRE_ECO_HELD_PASSES``, four unless set), and the top sets eight.

Run top-21 is the top's flow of 6c1a386 from an empty build folder on this
pass's machine. Its detailed route repeats top-20's exactly (57,470 and
10,603 violations after iterations 0 and 1, then 3 at the bound of 64;
2 h 25 min on 12 threads). ``make top-final`` then ran the ECO (23 min) and
the final stage (9 min):

==== =========== =========================================
pass nets routed violations on those nets, check round them
==== =========== =========================================
1    25          7 (of 183 in the boxes)
2    12          5 (of 96)
3    9           6 (of 81)
4    9           1 (of 50)
5    2           2 (of 2)
6    4           1 (of 1)
7    2           0
==== =========== =========================================

.. code-block:: text

   [INFO FLW-0953] eco: held route wired 2 nets, and the block has no violation on them
   [INFO FLW-0964] final: 8 ECO obstructions at the staging memories' edges taken out

Passes 1 to 4 repeat top-20-eco4's; the fifth to seventh clear what the
fourth left. ``make metal-gaps`` on lane-22's and top-21's final GDS files
(7 min, 2.5 GB on 4 threads; top-21's GDS holds 27,011,973 metal shapes):

.. code-block:: text

   metal_gaps: lre_top M1.S.2: 22366 markers, smallest gap 18.0 nm (limit 25 nm), not judged (stock block breaks it)
   metal_gaps: lre_top M1.S.4: 27135 markers, smallest gap 19.0 nm (limit 31 nm), not judged (stock block breaks it)
   metal_gaps: lre_top M1.S.5: 106 markers, smallest gap 26.0 nm (limit 31 nm), judged
   metal_gaps: lre_top M1.S.6: 14562 markers, smallest gap 19.3 nm (limit 20 nm), not judged (stock block breaks it)
   metal_gaps: lre_top M3.S.2: 30445 markers, smallest gap 21.0 nm (limit 25 nm), not judged (stock block breaks it)
   metal_gaps: lre_top M4.S.3: 382 markers, smallest gap 1.0 nm (limit 40 nm), judged
   metal_gaps: lre_top M5.S.3: 4 markers, smallest gap 29.0 nm (limit 40 nm), judged
   metal_gaps: FAIL 555 short-edge gaps below their limits in judged rules

Top-21's GDS has no M3.S.6 marker, nor any other gap on M2 or M3 under a
judged rule: the corner spacing at (151.407, 99.120) um is gone. Its
judged markers include the four lanes' (4 x 19 M1.S.5 and 4 x 44
M4.S.3); the top's own are 30 M1.S.5, 206 M4.S.3 and 4 M5.S.3. Most
M4.S.3 markers lie, as in the lane, between the grids' off-track M4 via
pads (``VIA_VIA45_1_2_58_58``) and a signal's ``VIA_VIA34`` pad. The four
M5.S.3 lie at the die's south and north edges, (264.612, 0.194),
(210.420, 331.363), (230.244, 0.190) and (230.292, 0.190) um, between a
port's M5 and the M5 of a ``VIA_VIA56`` or ``VIA_VIA45`` pad. The total of
555 counts the lane's GDS (63) and the top's (492). The check fails, and
these are listed as misses in the README.

Not run
-------

- Sign-off on top-21 (its routing check would show whether the router's
  own check agrees that the corner spacing is gone), and on lane-22.
- The top's timing repair (the ECO still makes the change alone).
