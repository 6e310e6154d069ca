Thirteenth pass: APB reset races, faulty-macro runs, the lane's output drivers and the top's route reserves (lane-21, top-20)
=============================================================================================================================

The build folder was lost with its machine once more, so both levels were
built again from a clean checkout (build folder
``/var/cache/lre-build21``). This machine ran the lane's detailed route in
2 h 0 min on 8 threads, against 1 h 4 min in the twelfth pass, with the
bench and CI runs beside it.

APB path at resets
------------------

Three faults of the APB path were mended in ``lre_regs`` and the bridge's
checks, each with a bench test that fails on the RTL before its mend.

================================ ============================== ==============================
fault                            mend                           test, result before the mend
================================ ============================== ==============================
a write met by ``rst_n`` after   the error is decided once, at  ``apb_race``: writes with
the register file had answered   the edge that raises           ``rst_n`` falling from 11 to
ended with ``apb_pslverr`` and   ``acknowledge``, and held      27 ns after the setup phase
still took effect                (e77b002)                      ended with pslverr and took
                                                                effect (17 accesses)
``presetn`` in mid-access fired  the check is off from the      ``presetn_race``: every fall
``a_no_early_ready``             pin's fall until the           from 40.5 to 59.5 ns fired it
                                 synchronized reset holds
                                 (e77b002, not synthesized)
a write whose setup phase fell   the register file answers      ``aresetn_race``: 6 of 160
in the first ``pclk`` cycle      nothing until its request      trials failed, four of them
after ``dram_aresetn`` took a    synchronizer shows the pin,    with pslverr after 4 cycles
phantom acknowledge, ended with  two edges after the release    and the write taken
pslverr and took effect          (d706a5a)
================================ ============================== ==============================

The third fault came to light while the interface document's reset
statements were checked against the RTL in simulation (11 of 60 trials).
Its record is ``runs/apb_aresetn_race.rst``.

``apb_race`` swept ``rst_n`` in 1 ns steps from 5 ns before to 60 ns after
the ``pclk`` edge that starts the setup phase, for writes and reads. A fall
up to 10.0 ns gave pslverr and no effect, and one from 11.0 ns on a normal
end with the effect. The boundary is the first ``clk`` edge of the access
phase (10.13 ns in the bench), which *Aegir-LRE interfaces*, Reset
behaviour, now states; it used to say "the last 2 ``pclk`` cycles of the
access". ``apb_pready`` rose 5 ``pclk`` cycles after the setup phase began
in every trial. The bench has no metastability, so within one ``clk`` cycle
of the boundary either outcome can occur in silicon, as the document says.

The three race tests and ``mbist_fault`` share one of the top bench's runs
(``+test=apb_race,presetn_race,aresetn_race,mbist_fault``), since sign-off
takes at most twelve runs a bench; ``make sim-all`` runs each alone too.

Not covered: a ``CTRL.FLUSH`` or RW1C write raced by ``rst_n`` (a core reset
clears the counters and abandons a flush, so their effect cannot be read
afterwards), and whether a write abandoned by ``presetn`` takes effect,
which the interface leaves open and the test does not check.

Sign-off configuration
----------------------

The crossing entry that named ``u_regs.response_error`` as a handshake
level held while its partner is high was not true of the old RTL, where a
core reset set it again while ``acknowledge`` was high. The error bit now
has its own ``synchroniser`` entry whose reason the mended RTL meets: it
changes only at the edge that raises ``acknowledge``. The reason of the
unread ``apb_penable`` now states the two ``pclk`` edges after ``presetn``
falls in which the bridge can raise ``pready`` with ``apb_psel`` low. The
``crossings`` and ``structure`` checks read the top's final netlist, which
this pass does not have, so neither has been run on this RTL.

Memory test with faulty macros
------------------------------

The SRAM and register-file models take stuck read-data bits
(``+sram_fault=MACRO:BIT:VALUE,...``, ``sim/sram_fault.v``), and
``+test=mbist_fault`` puts 15 of them into staging macros 1 and 2 and each
of the lane's 13 macro kinds across the four lanes, and expects DONE, FAIL
and exactly those bits of ``MBIST_STAT``. Results and the bad inputs that
it fails on are in ``runs/bench_and_mutants.rst``: it passes on the RTL at
both levels and on the lane's synthesized netlist (all four starts), kills
the top's surviving mutant in which lane 2's memory test makes no macro
access, and covers the staging fail bit. Its runs on lane-21's netlists
are under Lane-21; it has not run on either of the top's netlists.

Lane-21
-------

Lane-21 repeats lane-20 through its detailed route (13,208, 2,161, 1,524,
51, 9, 9 and 0 violations; 2 h 0 min, 16.7 GB at its peak). Its ECO is that of
676cb0a: in the first round, each output whose single driver stands more
than 60 um from its pin has the driver placed beside the pin. Two were
(``disp_qcredit`` and ``disp_wcredit``, 100 and 90 um away in lane-20).

========================== ====================== ====================== ======================
                           round 1                round 2                round 3
========================== ====================== ====================== ======================
extraction at the start    -17.56 / -0.63 ps      -0.35 / -0.83 ps       -32.22 / -6.23 ps
repair, with estimated     +13.01 / +5.35 ps      +16.57 / +3.50 ps      +16.22 / +3.35 ps
wires (last pass)                                                        (second pass stopped,
                                                                         FLW-0955)
after detailed placement   +3.84 / -2.83 ps       +4.43 / -5.22 ps       +16.22 / +3.35 ps
cells changed, nets routed 714, 1,466             168, 328               14, 26
route (12 threads)         DRT-1231, then 6,281,  3,145, 260, 191, 7, 0  302, 136, 132, 9, 0
                           517, 350, 3, 0
                           (19 + 56 min)          (47 min)               (47 min)
lane-20, start of round    -17.56 / -0.63 ps      -2.91 / -0.78 ps       -35.09 / -5.46 ps
========================== ====================== ====================== ======================

Figures are worst setup / worst hold slack from the ECO's own extraction
(estimates where the row says so). The two moved drivers did not change
the first round's repair, and its routed result starts the second round
2.6 ps better than lane-20's.

The whole ECO stage took 3 h 4 min with the final stage, on this slower
machine, and the views a further 7 min. ``make lane-liberty`` on lane-21's
final views passes at every corner:

====== ==================================== ==============================
corner worst difference, view to routed     lane-20
====== ==================================== ==============================
SS     6.5 ps (``pp_req_lsn[16]`` latest)   2 figures over 10 ps (11.8 ps)
FF     8.4 ps (``pp_req_lsn[16]`` earliest) 2 over (16.6 ps)
TT     6.9 ps (``pp_req_lsn[16]`` earliest) 2 over (14.4 ps)
====== ==================================== ==============================

Every corner compared 980 ports, none missing.

Sign-off's timing group alone (``signoff run signoff/lre_lane.toml --only
timing -j 5``) on lane-21's final database passed all eight of its checks
(slack, corners, clocks, electrical, parasitics, sdc, constrained,
exceptions): setup +15.24 ps and hold +2.34 ps over 24,783 timed endpoints
(lane-20's whole run: +12.96 and +4.00 ps). Sign-off's gate-level group alone (``--only gatesim``) passed all 24
items: the lane's bench, ``+test=mbist_fault`` included, on the synthesized
and the final netlist, each from three random starts and from all ones. No whole sign-off
run of lane-21 was made.

Top-20
------

Top-19's detailed route left mostly M2 end-of-line keep-outs and M3
spacing violations in the spine, with no global-route overflow at a flat
reserve of 25% on M2 to M5. The lane met the same after run lane-8 and
routes clean with reserves of 40% on M2 and 30% on M3; top-20 takes those
reserves (38902ba). The global router keeps them in the floorplan's
database, so the floorplan stage now reruns when they change. Top-20 is
also of the mended APB RTL (d706a5a).

=============================== ===================== =====================
                                top-19                top-20
=============================== ===================== =====================
M2 / M3 reserve at global route 25% / 25%             40% / 30%
global placement                12 min                16 min, routability
                                                      inflation +10.2%,
                                                      target not reached
tree: setup, hold buffers       -7.27 ps hold left,   -67.73 ps setup,
                                3,263 buffers         -2.08 ps hold, 1,383
                                                      buffers (3,987
                                                      endpoints)
shift-mode hold                 194 buffers           127 buffers (-288.26
                                                      to +0.61 ps)
global route wire, overflow     2,008,759 um, none    2,042,433 um, none
                                (M3 53.8%)            (M2 45.6%, M3 54.7%)
setup after global route        -120.0 ps             -55.16 ps (19
(estimate)                                            endpoints, dispatch
                                                      lane-3 queue)
hold after global route         +0.013 ps (207        -3.71 ps (501
(estimate)                      buffers)              buffers)
=============================== ===================== =====================

With the higher reserves the global router saw no overflow either, and
the placer spread the spine further on its own (routability inflation of
10.2%). The tree needed fewer than half of top-19's hold buffers, and setup
after global route is 65 ps better than top-19's, though still 20 ps worse
than top-17's at a density of 0.65. Whether the reserves cut the detailed
router's violations is not known: top-20's detailed route was not started,
since it cannot run beside the lane's ECO route in 47 GB and the lane's ECO
ended too late in the session for its first iteration to finish.

What was not run
----------------

- No whole sign-off run of lane-21 (only its timing group and gate-level
  runs); lane-20's SIGNOFF PASS is of the ECO before 676cb0a.
- Top-20's detailed route, and so no top ECO, final database, views or
  sign-off; no flat timing, top IR map, ``make handoff`` or release; no
  timed ``make signoff`` from a clean checkout.
- ``+test=mbist_fault`` on the top's netlists; the ``crossings`` and
  ``structure`` checks on a top netlist of the mended APB RTL.
- The lane's floorplan stage does not yet list its ``fastroute.tcl`` among
  its inputs as the top's now does; adding it would rebuild the lane from
  its floorplan, which is left for the lane's next full run.
