Sixth pass: the lane on the locked port limits (lane-13a, lane-13, lane-13b, top-13)
====================================================================================

The build folder of the fifth pass was lost with its machine, and both
levels were built again from a clean checkout of e7dbedd. Rebuilt, lane-12
gave the same figures to the last digit at global route (+1.210 ps, 0
overflow), on 6 threads as before.

The lane's constraints broke the limits
---------------------------------------

What the reports showed. The CI dry run on e7dbedd failed in
``signoff run --early`` on the placed lane, in its ``sdc`` check, in both
modes::

  input_delay/func  bist_start, disp_data[0], disp_data[100] and 518 more:
                    [0.025, 0.55] ns as written at SS (min at most 0, max at least 0.55)
  driver/func       clk: driven by BUFx24_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_R

The cause. The fifth pass met the lane's input hold by counting on 25 ps of
the spine's clock-to-output and modelled the lane's clock port as driven by
a BUFx24. The specification's limits give every lane port a minimum delay of
at most 0 ps and name the BUFx2 as the driver of every port, clocks too, so
lane-12 met timing on constraints that sign-off does not accept.

The fix. Both lane constraint files are back on the limits (as at 63ac3b5),
and the design carries what the model had hidden (d48990a):

- The lane's clock pin meets a ``BUFx12f`` of its own at the pin after the
  tree (``cts_post.tcl``, CLOCK PORT BUFFERS), so that the BUFx2 of the
  limits drives one input pin and the buffer drives the wires to the tree.
- The SRAM clock copies are never fed from the port's net. In lane-13a they
  could be, and six of them hung on it: the port drove seven loads, 61.8 fF,
  at 499 ps of slew and 172.9 ps of delay at SS.
- Hold repair may take the delay cells ``HB1xp67`` to ``HB4xp67`` (the other
  fractional-drive cells stay barred). An HB4 gives about 40 ps at FF
  against about 17 ps for a BUFx2.

================================== ============ ============ ============
lane (func, estimates)             lane-13a     lane-13      lane-13b
================================== ============ ============ ============
copies kept off the port's net     no           yes          yes
HB delay cells for hold            yes          yes          no
domains at SS                      299.6 to     299.6 to     295.6 to
                                   315.1 ps     315.1 ps     308.6 ps
hold buffers, tree's repair        689          661          1,623
setup / hold after the tree        -3.78 /      +0.87 /      +1.01 /
                                   +4.47 ps     +5.20 ps     +3.82 ps
hold buffers after global route    105          228          (not reached)
global route                       0 overflow   0 overflow   overflow after
                                                             40 extra rounds
                                                             (GRT-0116)
setup after global route           -53.4 ps     -10.4 ps     --
failing setup endpoints            not counted  2            --
hold after global route            not read     +2.86 ps     --
================================== ============ ============ ============

Lane-13's two misses after global route are ``disp_data[184]`` into its
input register (-10.4 ps: two HB4 and the input buffer, resized to an HB3,
take 426 ps at SS of the 416 ps left) and ``scan_out[0]`` (-2.1 ps). Lane-13
goes on to detailed route, the ECO stage and its final views; lane-13b shows
that the same hold repair with BUFx2 alone does not route.

Detailed route of the lane
--------------------------

Lane-13's detailed route, unbounded on 8 threads, converged for the first
time in a lane of the frozen RTL: 13,208, 2,161, 1,524, 51, 9, 9 and 0
violations in seven iterations (47.8 minutes, 16.4 GB at peak), and no
antenna violation after it.

The ECO stage then stopped before its repair: its three sessions are run by
the flow's ``run`` target, where a ``return`` at the top level of the script
is an error ("invoked "return" outside of a proc"). The stage's steps are now
branches of one ``if`` (``flow/common/eco.tcl``), and the stage runs again
from lane-13's routed database.

Lane ECO
--------

On lane-13's routed database with its extracted parasitics, the ECO stage's
repair found 2 setup and 29 hold endpoints (-17.56 ps setup at SS, +1.62 ps
hold, its own estimates with the margins of 5 and 6 ps), resized 2 cells and
inserted 29 hold buffers, and read +6.94 ps and +6.07 ps after them: 56 cells
added, moved or resized and 115 nets to route again.

Top-13
------

Top-13 was built on lane-13's views after its tree (insertion 331 ps) with
the flow of d48990a; its clock ports keep the BUFx2 of the limits and no port
buffer yet.

=========================================== =================================
top-13 (estimates)                          figure
=========================================== =================================
placement                                   7.4 minutes
tree: domains at SS, before the lanes       105, from 555.6 to 575.1 ps
lanes wanted at / earliest tree net         233.4 ps / 262.1 ps (FLW-0918)
tree: domains at SS, after the delay        592.3 to 608.3 ps, 765 delay
                                            buffers (FF 355.5 to 378.0 ps)
hold buffers, tree's repair                 4,344 (32,642 in top-10)
setup / hold after the tree                 -26.82 / +0.75 ps
shift-mode hold repair                      134 endpoints, 116 buffers,
                                            -355.66 ps to +0.53 ps
global route                                0 overflow, 41.19% of the
                                            capacity used
after global route: setup (SS)              -33.43 ps, 74 endpoints,
                                            TNS -791.25 ps
after global route: hold (FF)               +0.03 ps, no endpoint fails
=========================================== =================================

The worst setup path after global route runs from ``dram_wready`` into the
enable of the page port's write clock gate (``u_page_port/u_w_gate``), whose
clock pin sees the clock at 461.2 ps against 670.3 ps at the reference
register: a gate above its branch is clocked about 200 ps before the
registers, and the input's 550 ps budget counts from the registers. The
top's registers see the clock at about 600 ps at SS, nearly twice the lane's,
since the top's tree was delayed until the lanes' pins could be driven 331 ps
early; the clock port buffer that the lane now has is the next step for the
top's three clock ports.

What was not run: the top's detailed route, and sign-off at either level, in
this pass.

The ECO's route stopped
-----------------------

The ECO stage's detailed route on lane-13 stopped 70% into its first
iteration (348 violations at that point) with::

  [ERROR DRT-1231] Pin u_window/g_entry\[1\].offset\[0\]$_DFF_P_/SE does not have access point

on a scan-enable pin of a net that the repair had not touched. So lane-13 has
no final database, views or sign-off yet. The next step is to destroy the
wires of the net on such a pin as well and route again, within a bound, in
the ECO stage's route session.
