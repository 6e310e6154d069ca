Tenth pass: the lane's ECO to its end, and the wires of the nets it changes (lane-18, trial lane-18e)
=====================================================================================================

Same machine as the ninth pass (15 cores at 2.0 GHz, 47 GB). The build
folder of lane-17 and top-16 was still there, so lane-18 is lane-17's routed
database (flow of 91687a4, whose ECO has a74ca8d's constraints step) taken
through the whole ECO stage, the final stage, the final views and a whole
sign-off.

CI
--

A dry run of ``.ci/run`` on a clean checkout of 91687a4 with an empty HOME
ended CI PASS in 42 min 30 s, with the lane's ECO route running beside it
on 8 threads.

Lane-18: three ECO rounds
-------------------------

================================ ===================== ===================== =====================
                                 round 1               round 2               round 3
================================ ===================== ===================== =====================
extraction at the start          -17.56 / -0.63 ps     -59.42 / -17.25 ps    -4.30 / -6.09 ps
reference register from the mean +0.7 (SS), -0.5 (FF)  +0.5, -0.7            +0.8, -0.1
clock-leaf split                 4 leaves, 19 pins     none                  none
repair                           14 Vt swaps, 278 hold 1 slew buffer, 6 Vt   2 resized, 8 hold
                                 buffers               swaps, 43 hold        buffers
                                                       buffers
after the repair (changed nets   +17.12 / +5.35 ps     +18.01 / +3.43 ps     +15.23 / +3.92 ps
timed without wires)
cells changed, nets routed       681, 1,405            206, 390              20, 39
route (8 threads)                DRT-1231 on net5387   3,710, 283, 192, 4, 0 462, 141, 134, 2, 0
                                 after 29 min, then    (60.8 min, 17.1 GB)   (58.2 min)
                                 6,044, 492, 351, 8, 0
                                 (77.9 min, 16.6 GB)
================================ ===================== ===================== =====================

Figures are worst setup / worst hold slack, from the ECO's own extraction
and the level's SDC. The ECO stage took 3 h 58 min in all, the final stage
and the three views 4 minutes.

Round 1 ended 59 ps short of setup and 17 ps short of hold once routed,
where its repair had estimated +17.12 / +5.35 ps. The worst setup path,
``disp_data[183]`` to ``in_data[183]$_DFF_P_`` at SS, runs through three
hold delay cells that the round's hold repair put on the input
(``hold6832`` and ``hold6121``, HB4xp67, and ``input389``, HB3xp67): into
their routed loads of 1.0 to 5.3 fF they take 109, 159 and 146 ps, with
slews up to 108 ps. The worst hold path, ``in_data[183]$_DFF_P_`` into a
record-queue macro's write data at FF, sees that macro's clock 35 ps after
its launch register.

Cause: the repair reads the extraction of the routed block, and a net that
it adds or whose pins it changes has no parasitics left, so the delay
calculator gives it no wire at all (EST-0027, "using wire load models",
with none in the kit). Timed on round 1's routed block with the extraction
of the 1,796 nets that touch a hold or clock-split buffer taken out, the
lane read +5.13 / -25.94 ps, where the whole extraction reads -59.42 /
-17.25 ps.

Each later round repeats this on a smaller scale (round 2 estimated +18.01,
round 3 read -4.30), so three rounds leave the lane near zero rather than
at the margins of 12 and 10 ps.

Fix: wires for the changed nets (69dddea)
-----------------------------------------

Fit, on round 1's extraction of the routed lane (30,795 nets): wire
capacitance against the half perimeter of a net's pins is 0.21 fF a um for
signal nets of 2 to 8 pins (0.20 to 0.21 by pin count; 2.8 fF more from 9
pins up) and 0.12 to 0.22 fF a um for clock nets; the nets that the round
touched follow the same line (median 0.175 to 0.203 fF a um).

With that capacitance on the same 1,796 nets and their extraction taken out,
round 1's routed block read -74.13 / -21.15 ps: 6 to 15 ps pessimistic
against the extraction, where no wire at all was 64 ps optimistic.

``flow/common/eco.tcl`` (WIRES OF CHANGED NETS) now gives each touched net
that capacitance after the repair, times the block again and repairs again
on it, up to ``LRE_ECO_ESTIMATE_PASSES`` times (3 at both levels). The
estimate is also applied after the detailed placement that follows.

Trial lane-18e: round 1 again, with the estimate
------------------------------------------------

Lane-18's round-1 inputs in a scratch folder, with the new repair step,
then the route step on 6 threads (net5387 listed for routing again in
advance, as the stage's second try does), then the stage's extraction and
constraints steps and a timing session on the result.

================================= ======================================
repair, then passes               -23.39 / -49.94 ps after the clock
                                  split; 278 hold buffers; pass 1
                                  -40.27 / -22.39 ps; 14 more hold
                                  buffers; pass 2 -8.00 / +5.35 ps; one
                                  Vt swap; pass 3 +13.01 / +5.35 ps
cells changed, nets routed        707, 1,453
route (6 threads)                 6,089, 512, 351, 8, 0 (89.7 min,
                                  15.8 GB, beside lane-18's round 3)
routed and extracted              -2.91 / -0.78 ps (lane-18: -59.42 /
                                  -17.25 ps)
================================= ======================================

The worst setup path left is into ``wd_in[10]`` of
``u_pagebuf/g_slot[1].g_macro[0].u_sram`` (-2.91 ps; -2.26 ps in lane-18's
round 1 too), and the worst hold path ``in_data[164]`` (-0.78 ps). The
estimate is still 16 ps optimistic on setup there, but a second round now
starts 3 ps short instead of 59. Not run: a whole ECO stage with the
estimate, and its sign-off. The stage's inputs changed with 69dddea, so
the next ``make`` runs the lane's ECO again from its first round.

The first trial's route session ended with a Tcl error after it had written
its database: ``eco.tcl`` was edited while the session ran, and the session
reads its script one command at a time, so it read on into the changed
file. The database was written before that and is the one timed above.

Time of the ECO route
---------------------

OpenROAD's detailed router, given nets that are already routed, runs its
first three iterations in an incremental rip-up mode, but its first
iteration still builds and checks every routing window of the die: 35
minutes on 8 threads for lane-18's round 1 against 39 minutes for the
first iteration of lane-17's whole route. A trial that took the global-route
guides off every net that kept its wires (29,389 of 30,804) made no
difference to that pace (20% of the first iteration after 12.6 minutes on 4
threads, against 7.4 minutes on 8) and was stopped. Each ECO round
therefore costs about an hour on this machine however few nets it
changes (39 nets in round 3: 58.2 minutes), and the retry after DRT-1231
in the first round another 29 minutes.

Lane-18 sign-off
----------------

The first whole ``signoff run signoff/lre_lane.toml -j 12 --record`` of
lane-18 ended SIGNOFF FAIL with 26 checks passed: its only failure was
``slack``, because nothing failed any more under the two pending rows of
the lane's setup and hold. With those rows removed, the second whole run
(``-j 14 --record``, 18 min 12 s) ended **SIGNOFF PASS lre_lane: 27
passed** (not applicable: frozen, antenna, rebuilt, levels, goals, faults,
record).

=============================== =========================================
setup, func                     +15.7 ps at SS (``scan_out[0]``), +209.3
                                ps at FF, +143.8 ps at TT
hold, func                      +2.2 ps at FF (``in_wcredit$_SDFF_PP0_``),
                                +27.8 ps at SS, +17.6 ps at TT
shift                           setup +5.62 ns at SS; hold as func
static IR at sign-off           0.44% VDD, 0.37% VSS (limit 0.5%)
power                           69.0 mW (macros' figures are estimates)
cell area, wire                 4,140 um2, 439,123 um
=============================== =========================================

Lane-16 missed setup by 26.9 ps and hold by 0.27 ps; lane-18's third round,
which a74ca8d added, and the level's SDC read on each extraction closed
both. The layout as the final report draws it:
``runs/images/lane18_final.png``.

Lane views against the routed lane
----------------------------------

``make lane-liberty`` on lane-18's final views: worst 24.7 ps at SS
(``wm_lsn[12]``, earliest), 15.9 ps at FF (``disp_qcredit``, latest) and
17.4 ps at TT, with 449, 329 and 438 figures over 10 ps and 2 ports missing
from the view: as on lane-16's views.

What was not run
----------------

- No top detailed route: the lane's ECO route (17 GB) and the top's (32 to
  36 GB on 12 threads) do not fit in memory together, and the top's route
  alone takes longer than was left.
- No top ECO, final database, views, sign-off or flat timing; no ``make
  handoff``; no ``make signoff`` from a clean checkout.
