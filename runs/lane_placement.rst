Lane placement: window depth and floorplan
==========================================

Runs lane-1 to lane-3 took ``lre_lane`` through synthesis, floorplan, scan
insertion and placement at 1.0 GHz. Timing is read at the slow corner with the
``func`` constraints, scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, with ideal clocks.

Cell count and window depth
---------------------------

The first placements with a window of 16 entries gave 34,875 cells (lane-1)
and 33,543 cells (lane-2, after the lane's timing restructure), against a plan
of 26,000. Four such lanes and the top come to well over the planned 122,000
instances, so we set ``WINDOW_DEPTH`` to 12, the smallest depth that the
customer's requirements accept (*Aegir-LRE partition hand-off sheet*,
Function). Lane-3 placed 30,420 cells with it.

Floorplan
---------

Lane-2's global route overflowed by 24,587. The page-port bus from the spine
edge to the middle band ran across the record-queue and page-table macros.
Floorplan v2 puts the page table and record queue at the north end of the
spine side, so the bus reaches the middle band between macros, and moves the
dispatch pins to M6 over the queue. Lane-3 routed globally with an overflow of
88.

================ ========= ========= =========
figure           lane-1    lane-2    lane-3
================ ========= ========= =========
window depth     16        16        12
synthesis cells            29,272    26,020
placed cells     34,875    33,543    30,420
utilization (%)            58.1      55.8
setup WNS (ps)   +48.1     +69.3     +92.5
hold at FF (ps)  -6.7      -7.0      -4.8
GR overflow                24,587    88
================ ========= ========= =========

Lane-3's worst setup path runs from the memory-test enable register to the
address pins of a page-buffer macro (+92.5 ps, 8 levels). The page-table check
(macro output to the skip decision) has +261 ps and the watermark report
+316 ps. Hold is not repaired before the clock tree, so the small hold misses
are expected at this stage.

Not checked yet: the lane after clock-tree synthesis and routing, and
utilization at 54% (lane-3 is at 55.8%, inside the floorplan check's 3%).
