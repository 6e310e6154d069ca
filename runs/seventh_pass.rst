Seventh pass: the lane's first sign-off on a converged route (lane-14, lane-15, top-14)
======================================================================================

The build folder of the sixth pass was lost with its machine. Both levels
were built again from a clean checkout of abee9b5 (the flow of d48990a with
the ECO route's retry below), on 6 threads for the lane's stages up to
global route, 8 for its detailed route and 8 for the top.

Rebuilt, lane-14 and top-14 repeat lane-13 and top-13 to the last digit up
to detailed route: the lane misses setup by 10.372 ps after global route
(13 endpoints found by its repair, 228 hold buffers), and its detailed route
converges in seven iterations (13,208, 2,161, 1,524, 51, 9, 9, 0 violations,
54.0 minutes on 8 threads, 16.4 GB at peak); the top misses setup by
33.431 ps after global route with hold met (+0.026 ps), both the flow's
estimates.

The ECO route stopped on a pin without access
----------------------------------------------

What the log showed. Lane-14's ECO repair matched lane-13's (2 setup and 29
hold endpoints, -17.56 / +1.62 ps before, +6.94 / +6.07 ps after; 56 cells
added, moved or resized, 115 nets to route again). Its detailed route
stopped ten minutes in, in its first iteration::

  [ERROR DRT-1231] Pin u_window/g_entry\[1\].offset\[0\]$_DFF_P_/SE does not have access point

The cause. The pin is on net5387, a scan-enable net that the repair did not
touch: the cell did not move, no ECO cell stands next to it, and the net
kept its wires and guides. The router's worker found no access point of that
pin inside its box while the net's old wires stood.

The fix (``flow/common/eco.tcl``, PINS WITHOUT ACCESS). The route session
catches DRT-1231, reads the pin from the router's log, lists the pin's net in
``5_4_eco_access.txt`` and stops; the stage runs the route session again, at
most six times, and each run destroys the wires of the listed nets before it
routes, so that they are routed again on their global-route guides. A pin
that stops the route a second time fails the stage. Both paths were tried on
lane-14's ECO database with a stand-in router error before the stage ran.

On lane-14 the second route session passed the pin and converged: 616, 304,
303, 2 and 0 violations in five iterations (41.3 minutes on 6 threads,
15.5 GB at peak). Lane-14 then went through the final stage and its views.

Lane-14 sign-off
----------------

The whole ``signoff run signoff/lre_lane.toml -j 6`` of lane-14 ended SIGNOFF
FAIL with 20 checks passed. It is the first lane sign-off on a route with no
violation. Routing, DRC, LVS and the static drop now pass where lane-8
failed:

============================== ====================== ======================
check                          lane-8                 lane-14
============================== ====================== ======================
routing                        3,754 violations       0 violations, 0 shorts,
                                                      0 opens
lvs                            193 shorts             passes (0 shorts,
                                                      0 of 30,553 nets open)
drc (deck, 48 windows drawn)   9 rules broken         0 markers judged
ir (VDD / VSS, limit 0.5%)     1.125% / 1.442%        0.441% / 0.369%
electrical                     1 slew pin, 4 scan     passes (worst slew
                               ports without buffer   295.9 ps, limit 320)
setup, func, SS                -20.2 ps               -4.3 ps, 1 endpoint
                                                      (in_data[49] to
                                                      scan_out[0])
hold, FF                       -14.5 ps, 16           -0.04 ps, 1 endpoint
                               endpoints              (disp_data[71])
clock slew, TT (limit 60 ps)   6 pins, 192.6 ps       5 pins, 170.6 ps
port skew, func (limit 50 ps)  passed                 14 of 1,219 port
                                                      registers over,
                                                      71.0 ps at SS
power                          69.1 mW                69.0 mW
============================== ====================== ======================

The record check failed too: cell, core and die area differ from the
figures that ``runs/signoff.csv`` holds from lane-8, since the outline was
derived again. The pending rows under which nothing fails any longer
(routing, lvs shorts, drc rules, ir, electrical slew and port buffers, and
setup) were listed by the run as rows to remove.

What the reports showed, and the causes:

- Setup: ``scan_out[0]`` is driven by the last register of a chain through
  its output buffer, timed in func mode against the port's 550 ps budget.
  The ECO read +6.94 ps for its worst path with a margin of 5 ps, and
  sign-off's extraction reads about 10 ps less on this output.
- Hold: ``disp_data[71]`` into its input register, by 0.04 ps, where the
  ECO read +6.07 ps with a margin of 6 ps.
- Clock slew: the leaf ``clknet_3_3__leaf_u_check/compare_clk`` drives 11
  registers; three at its far end (``u_check/compare_lsn[14]``, ``[16]``,
  ``[18]``) see 173 ps at SS where the rest see 50 ps: a long branch of one
  leaf net.
- Port skew: the leaf ``clkbuf_leaf_46_clk_regs`` takes 80.2 ps at FF to 14
  input registers strung along the edge, so those registers see the clock
  71 ps after the mean (386 against 315 ps at SS).

The fixes, in lane-15 (flow of 0c14b6e). The ECO's margins are 12 ps for setup and 10 ps for
hold, and the ECO splits clock leaves (``flow/common/eco_clock.tcl``): a
tree buffer whose registers see over 50 ps of slew or arrive over 40 ps
after the mean at SS gets a copy, fed from its own input net and placed
among those registers, which it then drives; where more than half of the
net's registers are flagged, the copy takes the half farthest from the
buffer.

Lane-15
-------

Lane-15 is lane-14's routed database (5_3_fillcell) with the new ECO. The
split took four leaves: 7 of 14 pins on leaf 46, 5 of 11 on leaf 64, 5 of 10
on the compare clock's far leaf and 2 of 11 on the write gate's leaf. The
moved clock edges took the ECO's own figures to -32.45 ps setup and
-49.94 ps hold; its repair ended at +12.26 / +10.00 ps (9 cells resized,
259 hold buffers), with 577 cells added, moved or resized and 1,226 nets to
route again. Its first route session stopped on the same scan-enable pin
(DRT-1231) and the second converged: 4,537, 455, 345, 2 and 0 violations
(37.6 minutes on 6 threads, 15.3 GB at peak). The first try of the stage
had stopped earlier with DRT-0218 (guides not connected, on disp_data[67]
and disp_data[71]): the guides of a touched net did not reach the port, and
they now cover the port's cell from M2 up to the pin's layer.

``signoff run signoff/lre_lane.toml -j 8 --record`` of lane-15 ended SIGNOFF
FAIL with 20 checks passed; its figures are now those of
``runs/signoff.csv``.

============================== ====================== ======================
check                          lane-14                lane-15
============================== ====================== ======================
clocks                         5 slew pins (170.6 ps  passes: worst slew
                               at TT), 14 port        46.2 ps at TT, port
                               registers over 50 ps   skew 35.6 ps at SS
setup, func, SS                -4.3 ps, 1 endpoint    -17.2 ps, 40 endpoints
                                                      (in_bist_start to the
                                                      page buffer SRAMs'
                                                      write data)
hold, FF                       -0.04 ps, 1 endpoint   -17.2 ps, 9 endpoints
                                                      (in_data[183] to a
                                                      record-queue macro)
electrical slew, SS            0 pins                 2 pins, worst 0.329 ns
                                                      (limit 0.32)
routing, DRC, LVS              pass                   pass
ir (VDD / VSS)                 0.441% / 0.369%        0.441% / 0.369%
cells placed / utilization     29,392 / 56.13%        29,626 / 56.24%
============================== ====================== ======================

The cause of lane-15's misses. The repair times each net that it adds or
changes without parasitics, since its extraction was read before the edit.
With 1,226 nets changed, most of them around the moved clock pins, its
+12.26 and +10.00 ps were far from what sign-off extracts. Lane-14's smaller
ECO (115 nets) came within 11 ps. The next step is a second ECO round on
lane-15's routed and extracted database, whose changes are small (40 setup
and 9 hold endpoints, 2 slew pins) and so are timed nearly as sign-off
times them. It was not run in this pass.

The project's view check (``make lane-liberty``) on lane-14's final views
fails at every corner: the views give the outputs' clock-to-output about
34 ps later for the latest and 45 ps later for the earliest arcs than the
routed lane (worst 108.8 ps at SS on ``wm_lsn[17]``). A view written without
the SDC's derates gave the same figures, so they are not the cause, which is
still to be found.

Top-14
------

Top-14's detailed route on 8 threads ended its first iteration with 70,644
violations after 43.1 minutes (30.1 GB at peak), about five times lane-14's
first iteration for about three times its cells. It was stopped early in the
second iteration to give the machine's memory to lane-15's ECO route, and
started again from its global route once lane-15 was routed. Its congestion
and the place of those violations are still to be read.

The top's misses after global route are all from the DRAM port's inputs,
which have 450 ps of the cycle against the registers' mean arrival:

=================================================== ================ =========
endpoint (74 failing, 13 distinct groups)           from             slack
=================================================== ================ =========
``u_page_port/u_w_gate`` clock gate enable          ``dram_wready``  -33.43 ps
``u_page_port/credits_left[*]``                     ``dram_awready`` -32.46 ps
``u_page_port/wb_state[*][*]``                      ``dram_awready`` -32.37 ps
``u_page_port/credit_lane[*]``                      ``dram_awready`` -23.66 ps
``u_page_port/aw_second``                           ``dram_awready`` -18.74 ps
``u_page_port/job_count[*]``                        ``dram_wready``  -18.36 ps
``u_page_port/reserved[*]``                         ``dram_wready``  -17.17 ps
``u_page_port/araddr_q[*]``                         ``dram_arready`` -16.61 ps
``u_page_port/rdata_north[*]``                      ``dram_rdata[*]``-12.06 ps
=================================================== ================ =========

The ready inputs pass eight gate levels (about 320 ps at SS) before their
registers, and the write gate's clock pin sees the clock 209 ps before the
reference register, with the clock gate's own setup of 72.6 ps. Repair with
LVT and RVT cells left them. On top-14's global-route database, a trial
repair that could also take SLVT cells (the SLVT library added to the
database in a session before the repair's) swapped 70 cells and left one
endpoint, the write gate's enable, at -11.82 ps. Swapping the eleven clock
gates with an enable under 5 ps of slack to their SLVT twin gained 1 ps on
that enable, and was not kept. The top's ECO, final and view stages now may
take SLVT cells (``LRE_LATE_SLVT`` in ``flow/lre_top/config.mk``); the
earlier stages stay on LVT and RVT.
