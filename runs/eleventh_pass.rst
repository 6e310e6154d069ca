Eleventh pass: a new machine, the lane views' earliest clock-to-output, and the top's detailed route (lane-19, top-17)
======================================================================================================================

The build folder was lost with its machine. This pass runs on a new
machine of 15 cores and 47 GB, and both levels were built again from a
clean checkout of f351cae and the commits after it. Lane-19 repeats lane-17
to the last digit up to its detailed route, and top-17 repeats top-16 up
to its global route, except for the lane views that the top's tree reads.

CI
--

The top's function checks (bench, coverage, mutants) waited for the lane's
placement and views, though they read the RTL alone. They now start at
once (76673f6), and both levels' function checks take six threads instead
of four (392110e). A dry run of ``.ci/run`` on a clean checkout of 76673f6
with an empty HOME ended CI PASS in 37 min 3 s, beside the lane's detailed
route on 8 threads and the top's placement on 8, with the top's mutants
last. A dry run of 8fb1dbb (both changes, and the views with early arcs)
ended CI PASS in 21 min 49 s beside the top's detailed route on 12
threads; the top's mutants, at 1,306 s, were again the last item. No dry
run on an idle machine was made.

Lane views: the earliest clock-to-output
----------------------------------------

What the check showed. ``make lane-liberty`` on lane-18's final views failed
on 449, 329 and 438 of the 1,960 figures (SS, FF, TT), worst 24.7 ps at SS,
with 2 ports missing.

Cause. ``write_timing_model`` gives each output one arc a clock edge, from
its latest path. The earliest arrival is lower at every output, even for a
single register behind one buffer, because the timer takes the cells'
smaller pin capacitances and slews for early paths. On the lane after its
tree, timed without OCV, ``bist_done`` arrives at 509.2 ps at its latest
and 481.4 ps at its earliest (SS), and the spread over the 449 outputs is 17.6
to 27.6 ps (median 25.0 ps). A top that reads the view times hold at the
lane's outputs that much too late. The two missing ports were ``scan_en``
and ``test_mode``, which the functional views hold low and the check did
not.

Fix. ``flow/common/abstract.tcl`` measures each output's earliest and
latest arrival for each edge and writes a second arc with the latest
tables moved by the difference (9cca48a). OpenSTA keeps only the first of
two arcs between the same pins, so the second carries ``when`` and
``sdf_cond`` on its own clock pin, which is high whenever a rising-edge arc
fires (ae31137). A wrapper around the slow view after the tree then reads
``bist_done`` at 516.9 ps latest and 489.8 ps earliest, against 512.0 ps
earliest with the latest arc alone. The check holds ``scan_en`` and
``test_mode`` low as the views are written.

Not the cause. The SDC's 5% OCV does not reach the view: a view written
with the derates taken off was the same to the last digit.

Result. Lane-19's routed database (before its ECO), extracted in a scratch
session, with views written from it:

========== ====================== ======================== ===========================
corner     lane-18 final views    lane-19 route, new views worst figure left
========== ====================== ======================== ===========================
SS         449 over 10 ps, 24.7   2 over 10 ps, 11.8       ``disp_qcredit`` earliest
FF         329 over 10 ps, 15.9   2 over 10 ps, 16.6       ``disp_qcredit`` earliest
TT         438 over 10 ps, 17.4   2 over 10 ps, 14.4       ``disp_qcredit`` earliest
missing    2 ports                none
========== ====================== ======================== ===========================

The two figures left are ``disp_qcredit`` and ``disp_wcredit`` at their
earliest. Each is driven by an output buffer far from its pin: the port net
carries 17.7 and 18.6 fF inside the lane, with 31 ps of wire delay at SS on
``disp_qcredit``, and the view's tables, indexed from that capacitance up,
put both of its arcs about 10 ps early under the check's 10 fF. Measuring
the early arrival at each load of the tables, the table's load less the
pin's capacitance, gave the same figures and was taken out again, because
the top's tree of this pass had been built on views of ae31137.
``make lane-liberty-bad`` still fails as it must. The check has not run on
lane-19's final views.

Effect at the top: the top's repair after global route found hold misses
at 486 endpoints, ``wm_lsn`` of the lanes into the watermark's receive
registers among them, and met hold with 178 buffers (top-16: 198).

Lane-19
-------

================================ ====================================
stage                            lane-19 (lane-17)
================================ ====================================
synthesis to detailed placement  7 min
clock tree                       5 min 45 s
global route                     9 min 32 s, setup -10.372 ps (same)
detailed route (8 threads)       13,208, 2,161, 1,524, 51, 9, 9, 0
                                 violations (same); 1 h 47 min beside
                                 the top's flow and a CI run, 16.7 GB
================================ ====================================

Lane-19's ECO (the first whole ECO stage with 69dddea's wire estimates)
has not run: the top's detailed route took the machine's memory first.

Top-17
------

Synthesis 3 min 22 s, global placement 23 min 37 s, the tree 1 h 11 min
with 515 hold buffers and 122 more in the shift-mode hold stage (as
top-16), and global route with its repair 50 min 52 s: 1,929,032 um of wire,
no overflow, setup -35.04 ps (TNS -129.3 ps, worst at
``u_page_port/u_w_gate.u_icg/ENA``, as top-16), hold +0.002 ps after 178
hold buffers. These are the flow's estimates.

Top-17's detailed route (12 threads, no iteration bound) started at once
after global route, with the lane's ECO held back, since the two together
would not fit in memory (the route's first iteration peaked at 32.1 GB).
Its first iteration took 57 minutes and left 73,874 violations (top-15:
70,245), its second 78 minutes (beside a CI run) and 16,359 (top-15:
16,057), with a peak of 37.2 GB. The route was still running at the end of
the session, which ends it, so top-17 has no routed database.
