Fourteenth pass: lane-21 signed off, top-20's detailed route, and the top's logic checks on the mended APB RTL
================================================================================================================

The build folder of the thirteenth pass (``/var/cache/lre-build21``) was
still there, so this pass went on from its databases: lane-21's final
database and views, and top-20 up to global route. No RTL changed. The
machine ran the top's detailed route at about the speed of the thirteenth
pass's, half that of the twelfth's.

Lane-21 sign-off
----------------

The whole sign-off run of lane-21 (``signoff run signoff/lre_lane.toml -j
3``, 86 min beside the top's detailed route) gave SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels, goals and faults not
applicable.

============================ ===================== =====================
figure                       lane-21               lane-20
============================ ===================== =====================
setup, func SS               +15.24 ps             +12.96 ps
hold, func FF                +2.34 ps              +4.00 ps
static drop (VDD)            0.44% (3.09 mV)       0.44%
power on the workload        69.0 mW (63.9 mW of   69.0 mW
                             macros)
wire length                  439,094 um            439,110 um
DRC, router violations       0, 0                  0, 0
============================ ===================== =====================

The lane rows of ``runs/signoff.csv`` now hold lane-21's figures. Lane-21's
views are the ones that pass ``make lane-liberty`` (thirteenth pass).

Logic checks of the top on the mended APB RTL
---------------------------------------------

The top's database in the sign-off configuration is now a variable
(``top_database``, ``6_final`` unless given), so that the logic groups can
read a top that is not routed yet. On top-20's global-route database, whose
netlist is synthesized from the RTL of d706a5a:

.. code-block:: text

   signoff run signoff/lre_top.toml --only structure,crossings -D top_database=5_1_grt -j 1
   PASS  structure    7 of 7 items passed, 84 s
           note: constant outputs that are listed: 47
           note: unread inputs that are listed: 5
   PASS  crossings    12 of 12 items passed, 198 s
           note: listed with a reason, and not verified: other/rst_n, other/trst_n

So the entry for ``u_regs.response_error`` and the unread-input entry for
``apb_penable``, whose reasons were rewritten for the mended RTL, pass on a
netlist of it. This is a partial run on a database before detailed routing,
not the final netlist that sign-off reads.

The gate-level group on the same database (``--only gatesim -D
top_database=5_1_grt -j 2``) was started and stopped while it was still
compiling its first netlist, since the top's detailed route then held 37 GB
of the 47 and the compile would have put the route at risk of being killed
for memory. It ran once the route had ended, on the routed database (see
Logic checks on the routed top).

Bench
-----

``apb_race`` now also races ``rst_n`` against a write that clears
``ERR_COUNT`` and a ``CTRL.FLUSH`` write, at the same 66 offsets; its
record and the bad inputs that it fails on are in
``runs/apb_aresetn_race.rst``. The top's bench, coverage and mutant checks
on the merged bench (``--only lock,design,bench,coverage,mutants -j 2``, 50
min beside the route) passed: all runs, 99.62% of lines and 99.37% of
branches, mutants 27 of 30 and 18 of 20 in control logic, with the same
survivors as before.

Top-20 detailed route
---------------------

Top-20 is top-19's spread placement with the lane's global-route reserves
(40% on M2, 30% on M3) and the mended APB RTL. Its detailed route ran on 12
threads, from 02:13, with the flow's bound of 64 iterations, which a route
reaches only when it cannot converge.

========== ================= ================= ================= ==========
iteration  top-17 (0.65)     top-19 (0.58,     top-20 (0.58,     top-20 time
                             25% reserves)     40% / 30%)
========== ================= ================= ================= ==========
0          73,874            64,596            57,470            60 min
1          16,359            13,173            10,603            80 min
2          not reached       not reached       8,082             67 min
3                                              436               45 min
4                                              41                19 min
5                                              19                4.5 min
6                                              13                1.5 min
7 to 64                                        4, then 3 (5      31 min
                                               once)
========== ================= ================= ================= ==========

The detailed route took 5 h 9 min in all, to the flow's bound of 64
iterations; the router's peak was 38.0 GB, in the second iteration, and
31.5 to 35.2 GB after it. No antenna violation was found after it, and
fill placed 197,270 cells. Top-17 and top-19 were stopped with their sessions after two
iterations, so their later counts are not known; top-20's first two are 11%
and 20% below top-19's, and its third iteration's fall, from 8,082 to 436,
is the one that the lane's routes show (1,524 to 51 in lane-21).

Violation map after the second iteration (``scripts/drc_map.py`` on
``5_route_drc.rpt-1.rpt``, 10 um squares, north up, lanes and staging
memories outlined):

.. image:: images/top20_drc_iter1.png

The densest squares after the second iteration are those of top-19, just
north of the staging column (x 240 um, y 200 to 230 um: 222, 211, 124 and
124 violations), with the spine's north half denser than its south. M3
spacing (2,569) and M2 end-of-line keep-outs (2,088) lead, as in top-19
(2,898 and 2,919); summary in ``runs/images/top20_drc_iter1.txt``.

From the fourth iteration on, the router works only in the windows that
still hold violations. Three violations were left over the last 30-odd
iterations, up to the bound, all M2 metal spacing at the west edge of staging
memories 0 and 1 (the first pair), where the wires end 13 nm short of the
macro's edge at x = 247.968 um:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_frontend.read_data\[75\] inst:u_frontend.u_staging.g_pair\[0\].g_half\[0\].u_sram/g_64x256.u_macro
     bbox = (247.9550, 17.1540) - (247.9680, 17.1720) on Layer M2
   violation type: Metal Spacing
     srcs: net:g_receive\[2\].u_receive.pp_req_lsn\[47\] inst:u_frontend.u_staging.g_pair\[0\].g_half\[1\].u_sram/g_64x256.u_macro
     bbox = (247.9550, 77.1300) - (247.9680, 77.1480) on Layer M2
   (and a second one of pp_req_lsn[47] at y = 82.926 um)

The 2 um halos round the macros (``flow/lre_top/keepouts.tcl``) are
placement blockages and leave every routing layer free up to the macro's
edge, and the router's last 40-odd iterations did not move these ends. Not yet done: destroy these two nets' wires and route them again
in the top's ECO, or keep M2 a spacing away from the staging memories'
edges in the next run. So the top's route came within three violations of
convergence for the first time; the result is ``5_route.odb`` of top-20
(no ECO yet).

The routed top (``runs/images/top20_routed.png``, signal routing and cells,
lanes as their abstracts):

.. image:: images/top20_routed.png

Logic checks on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same partial run on the routed database (``-D top_database=5_route``)
passed too: structure 7 of 7 items (74 s), crossings 12 of 12 (167 s). It is
the netlist before the top's ECO, not a final one.

The gate-level group then ran on the top's synthesized netlist and this
routed one (``--only gatesim -D top_database=5_route -j 12``), the lanes
simulated as their RTL as sign-off does at the top:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 860 s

That is all twelve runs of the top's bench on both netlists from three
random starts and from all ones, the joined run
``+test=apb_race,presetn_race,aresetn_race,mbist_fault`` with its 15 stuck
bits included: two of them in staging macros 1 and 2 of the top's own
netlist, the other 13 in the lanes, which are simulated as RTL. So ``+test=mbist_fault`` has now passed
on the top's synthesized netlist; its final netlist does not exist yet.

CI
--

A dry run of ``.ci/run`` on a clean checkout of a24d39d with an empty HOME
ended CI PASS in 29 min beside the top's route, with the coverage and
mutant figures above at the top and, at the lane, 100% of lines and
branches and mutants 27 of 30 and 18 of 20.

What was not run
----------------

- Top-20's ECO, which would take the routed database with its three
  violations, and so no final top database, views or sign-off; no flat
  timing, top IR map, ``make handoff`` or release.
- ``+test=mbist_fault`` on a final top netlist (it passed on the
  synthesized and routed ones).
- ``structure`` and ``crossings`` on a final top netlist; they passed on
  top-20's global-route and routed netlists only.
- The lane's floorplan stage still does not list its ``fastroute.tcl`` among
  its inputs, which is left for the lane's next full run.
