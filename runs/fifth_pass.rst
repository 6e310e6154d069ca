Fifth pass: clock domains, clock-port model and lane input hold (lane-11, lane-12, top-11, top-12)
====================================================================================================

The fourth pass left the lanes' insertion delay and the clock balance
between the levels as the main open timing problem: lane-10's input
registers by the spine edge missed setup at SS and needed hold buffers at
FF, and top-10's tree clocked the lanes 55 ps late, after which hold repair
took 32,642 buffers. This pass finds the cause in the lane's own tree, fixes
it there, and rebuilds both levels. All four runs were built in one build
folder (RTL 65b1fa1): lane-11 and top-11 with the flow of commit ccf0556,
lane-12 and top-12 with that of 16fac33, detailed routing from e7dbedd. The
lane runs on 6 threads and the top on 8, and detailed routing on 8 at both
levels.

Clock domains in the lane
-------------------------

What the reports showed. In lane-10's tree each clock domain was tight, but
the domains lay far apart. The mean clock latency of each domain at SS
(func.sdc, the tree's estimate after the tree and its repair):

===================================== ========= ============= ============
domain (entry)                        registers SS mean (ps)  FF mean (ps)
===================================== ========= ============= ============
free registers                        823       407.5         224.1
``u_swap`` fetch gate                 32        401.2         210.7
``u_slots`` page gates                40 + 40   403.9, 404.2  212.5, 212.8
``u_apply`` read gate                 547       440.2         236.9
``u_pagebuf`` write-data gates        256 + 256 466.8, 467.8  253.0, 253.2
``u_window`` entries 0-3, 7, 8, 10,   133 each  481.5 to 483.2 264.5 to 265.6
11
===================================== ========= ============= ============

The spread inside each domain was 5 to 14 ps; between domains it was 82 ps
at SS and 55 ps at FF. The tree builder gives each clock gate a tree of its
own (a window entry's 133 registers span 78 x 81 um, four buffer levels
below the gate) and balances the gates against the free registers only
coarsely; its own delay buffers, which the flow takes out, delay the free
registers to the gates' inputs rather than to the registers behind them.

The fix. After the tree, each domain is delayed to the latest domain's mean
at SS by a chain of BUFx4f cells at its entry pin: a gate's clock input, or
the input of the register tree's root for the free registers
(``flow/common/cts_post.tcl``, CLOCK DOMAINS). The target is fixed before the
first round, and each round adds as many buffers as the domain's deficit
holds at the step its last buffers gave.

Two first attempts were corrected before the runs below. With the target
taken again each round it crept up with every domain that one buffer took
past it: 250 buffers and 13 ps of spread after 16 rounds (lane-11's first
tree, not kept). At the top the free registers' walk went past the register
tree's root to a repair buffer on the port's net, so their delay moved every
domain alike and the free registers stayed 87 ps before the latest gated
ones (top-11); the walk now stops at the register tree's root.

The clock port's model
----------------------

The lane's constraints timed every input, the clock too, as driven by a
BUFx2. On the lane's clock pin, which the top drives with a copy of its tree
buffer (a BUFx24), that model put 141 ps of slew at SS on the root and added
about 100 ps to every register's latency: the lane-10 tree read 466 ps of
mean latency with it and 359 ps without it in the same session. The lane's
clock port is now timed as driven by a BUFx24. The top keeps the BUFx2 on
every port, clocks too, since the specification's limits name it as the
driver of every top port (top-11 had been started with a BUFx24 on its clock
ports and was stopped in its tree).

================================ ============ ============ ============
lane tree                        lane-10      lane-11      lane-12
================================ ============ ============ ============
domains at SS                    393.9 to     264.7 to     264.5 to
                                 489.4 ps     277.7 ps     279.2 ps
domains at FF                    210.7 to     165.0 to     163.0 to
                                 265.6 ps     177.0 ps     179.3 ps
delay buffers                    0            42           41
insertion for the top (SS mean)  359 ps       306 ps       310 ps
hold endpoints after the tree    945          942          901
hold buffers after the tree      1,070        1,551        1,164
setup / hold after the tree      +16.1 /      +0.66 /      -0.86 /
(estimate)                       +5.1 ps      +0.54 ps     +4.05 ps
================================ ============ ============ ============

The domain figures of lane-10 are its tree's as built (with the BUFx2 model
on the clock and the clock gates' delay buffers taken out); lane-11 and
lane-12 are read at the same point of the tree stage after balancing, with
the BUFx24 model.

Lane input hold
---------------

What the reports showed. After lane-11's global route the lane missed setup
by 491.4 ps (estimated) from ``disp_data[255]`` to ``in_data[255]``, and
20 endpoints failed, all but three of them ``in_data`` registers. The path
held six hold buffers; one of them, ``hold4922`` at the spine edge, drove
71.2 fF with 581.8 ps of slew into the next one 27 um away, where global
route had detoured the net round the crowded edge. The tree's repair had
inserted 1,551 hold buffers and the repair after global route 1,028 more,
most of them on the ``disp_data`` and ``pp_rdata`` inputs by the spine edge.

The cause. Each data input was constrained with a minimum input delay of
0 ps from the register nearest the mean latency. An ``in_data`` register on
a late leaf (about 25 ps after the mean at FF), 5% OCV on both clock paths
with no common path credited, 8 ps of hold uncertainty and the flop's hold
time then ask for about 58 ps of delay between the pin and the register,
three to four BUFx2 for each of some 520 inputs in the band by the spine
edge. With 0 ps the lane padded every input for the spine's share of the
path too: the spine's launching register gives at least its own clock to
output (29 ps for an SDFHx1 at FF into its least load).

The fix. A lane data input counts on 25 ps from the spine for hold (func and
shift constraints); scan ports and outputs keep 0 ps. The top's own timing
with the lane's views and the flat timing judge the real paths. Lane-12 was
built from synthesis with it.

Routing threads
---------------

Detailed routing now runs on 8 threads at both levels (the lane's other
stages keep 6). The lane's route runs beside the top's tree and global route,
which use one or two of their eight threads most of the time.

Global route
------------

Lane-11 (input minimum delay 0 ps) and lane-12 (25 ps) were both routed
globally with the repair after global route, on 6 threads:

==================================== ================== ==================
after global route (estimate)        lane-11            lane-12
==================================== ================== ==================
extra rounds of the router           30 (19:48 min)     18 (8:52 min)
overflow                             0                  0
hold endpoints repaired              not recorded       839
hold buffers added                   1,028              632
setup endpoints repaired             not recorded       18
setup WNS (SS)                       -491.4 ps          +1.21 ps
hold (FF)                            -3.91 ps           no endpoint failed
failing endpoints                    20                 0
==================================== ================== ==================

Lane-12 met setup after global route for the first time in a lane with the
frozen RTL. Its SRAM clock copies, read at the same point: the page table's
copy about 57 ps early at SS, the page buffer's slot 1 copies up to 69 ps
early at SS, and the record queue's copies 4 to 12 ps late at SS and 12 to
20 ps late at FF, all inside their paths' slack after repair.

Top-11 was stopped in its tree (clock ports modelled with a BUFx24, which
the limits don't allow at the top); at that point the free registers' walk
ended on a repair buffer of the port's net (the fault corrected above), the
domains spread from 417.8 to 504.8 ps at SS with 253 delay buffers, and the
lane's registers were clocked at 306 ps of insertion from a spine net that
reached ``u_lane0`` at 147.5 ps where 172.4 ps was wanted. Top-12 reached
placement with the flow of 16fac33.

What was not run. The build folder that held lane-11, lane-12, top-11 and
top-12 was lost with its machine before any of them was routed in detail:
no detailed route, ECO, sign-off or flat timing of this pass exists. The
pass is built again from a clean checkout of e7dbedd by one ``make signoff``
(runs lane-13 and top-13, recorded in the sixth pass).
