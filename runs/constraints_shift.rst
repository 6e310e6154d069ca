Shift-mode constraints: clk and pclk in phase
=============================================

Run top-9 missed setup in shift mode by 3.44 ns at SS, from ``scan_en`` to
the scan enables of the chain on ``pclk`` (89 endpoints in the APB bridge).
``scan_en`` carries its 3 ns tester budget against ``core_clk``, and the shift
constraints bounded every path between ``core_clk`` and ``apb_clk`` to 1 ns,
as for an asynchronous crossing. The port's own budget was already three times
that bound, while the path itself takes 876 ps from the pin. The constraint was
wrong, not the path, because the tester drives ``clk`` and ``pclk`` in phase
at 100 MHz during shift.

Fix
---

``flow/lre_top/shift.sdc`` no longer sets the 1 ns maximum delay and the hold
false paths between ``core_clk`` and ``apb_clk``. The two clocks have the
same period and phase, so OpenSTA times them together for setup and hold with
no exception. The bound between ``jtag_clk`` and ``core_clk`` and the bound on
``rst_n``, ``dram_aresetn``, ``presetn`` and ``trst_n`` stay at 1 ns, as in
``func.sdc``, which is unchanged.

The change was checked on the routed databases of top-9 and the lane-8 lanes,
in a worktree of the commit whose ``build`` folder points at those
databases:

- ``signoff run signoff/lre_top.toml --only constrained,sdc,exceptions -j 2``
  with an output folder of its own. This runs the timing sessions of both
  modes at all three corners, with freshly extracted parasitics.
- ``scripts/flat_timing.tcl`` in shift mode at the slow and the fast corner,
  one session at a time, single-threaded, with the environment that
  ``mk/flat.mk`` gives it. The make target was not used because it runs both
  modes in four parallel sessions and writes into the build's ``flat``
  folder, which holds top-9's earlier logs.

Results
-------

The first run of the three checks ended on a termination signal (exit 143)
after 2 hours 50 minutes, before its shift-mode audit was done, and gave no
verdict. The second run passed all three checks in both modes, in 3 hours 6
minutes, most of it in the audits of the two modes at SS::

   PASS  exceptions   3 of 3 items passed, 11134 s
   PASS  constrained  19 of 19 items passed, 11136 s
           note: timed by set_max_delay alone, with no port budget: dram_aresetn, presetn, rst_n, trst_n
   PASS  sdc          24 of 24 items passed, 11142 s
   figures: timed_endpoints=1.4059e+05 exceptions=19 excepted_endpoints=1764 max_delays_ns=1
   SIGNOFF PARTIAL lre_top (not signed off): 3 passed; ...

In shift mode ``crossings/shift`` of ``constrained`` finds every path between
clocks timed or bounded, and the longest maximum delay is still 1 ns. The
exceptions fell from 23 to 19 and the endpoints they cover from 2,278 to
1,764, the difference being the crossings between ``core_clk`` and
``apb_clk`` in shift mode. The figures below are read from the timing
sessions of these runs, which were the same in both.

Sign-off's timing sessions, shift mode (``sta.tsv`` of each corner):

========================================= ===================== =====================
shift mode, top-9                         before                after
========================================= ===================== =====================
worst setup, SS                           -3,436.6 ps, 89       +12.9 ps, none
                                          endpoints             failing
worst setup, FF                           -2,871.4 ps, 89       +236.0 ps, none
                                          endpoints             failing
worst setup path, SS                      ``scan_en`` to the    ``dram_aresetn`` to
                                          pclk chain            ``log_tready``
                                                                (1 ns bound)
``scan_en`` to ``prdata[4]`` scan enable  -3,436.6 ps (SS),     +5,705.5 ps (SS),
                                          -2,871.4 ps (FF)      +6,197.1 ps (FF)
worst hold, SS                            -8.7 ps, 43           -147.4 ps, 136
                                          endpoints             endpoints
worst hold, FF                            -57.0 ps, 1,397       -136.4 ps, 1,530
                                          endpoints             endpoints
hold from ``apb_clk`` into ``core_clk``   not timed             -147.4 ps (SS, 93),
                                                                -136.4 ps (FF, 133)
========================================= ===================== =====================

The "before" column is top-9's whole sign-off run with the earlier
constraints, and the "after" column the timing sessions of the run above. The
``slack`` check itself was not run, so these figures are not its verdict.

The flat timing of the top with its four lanes, before and after::

   FLAT shift slow setup -3437.2 ps hold -8.7 ps
   FLAT shift fast setup -2875.5 ps hold -57.0 ps

   FLAT shift slow setup 12.9 ps hold -147.4 ps
   FLAT TIMING FAIL
   FLAT shift fast setup 236.0 ps hold -136.4 ps
   FLAT TIMING FAIL

After the change the flat figures equal those of sign-off's sessions.

Hold between the two clocks
---------------------------

Timed together, the two clocks now also get hold checks between them, and
these fail. The worst path runs from the APB bridge's request data
(``u_apb_bridge.request_wdata[22]``) into ``u_regs/page_base[22]``. At SS
``pclk`` reaches the bridge's register after 165.8 ps, through three levels of
its own small tree, while ``clk`` reaches the register file after 434.0 ps,
so the data arrives 147.4 ps before the hold requirement. The ``clk`` tree
was built and its hold repaired with ``func.sdc``, in which these paths are
asynchronous, so neither step saw them. The other hold misses (43 at SS,
1,397 at FF) are the scan-input misses already open for top-9.

These paths are real in test. In a capture cycle the register file can load
the bridge's data in the cycle that the bridge changes it, so a false path
would not be true, and the misses have to be repaired. The flow's hold
repair needs these paths with the shift constraints, or the ``pclk`` tree
needs an insertion delay close to that of the ``clk`` tree at the bridge.

Not run
-------

- The ``slack``, ``crossings`` and ``clocks`` checks, and the whole sign-off.
  The shift-mode slack of the next whole run is expected to show the hold
  misses above.
- Flat timing in func mode, which this change does not touch, and flat
  timing at the typical corner, which the script does not have.
- No flow stage was rerun, so the hold misses above are not repaired in any
  database.
