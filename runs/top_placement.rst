Top placement and the spine's wires
===================================

Run top-2 placed ``lre_top`` with four lanes from the lane-3 views (u_lane0
and u_lane1 R0 on the west, u_lane2 and u_lane3 MY on the east) and ran one
global route to judge the spine's vertical wires, the tightest resource in
the floorplan.

::

   placement 94,858 cells with taps, 16,093 um2 standard cells, 83.6% of the spine
   SS: WNS -30.6 ps, TNS -1,163 ps
   dram_wready -> u_page_port/u_buffer/count[4]           -30.6 ps, 9 levels
   u_frontend.u_parser/take_parity -> u_head.count[3]    -25.3 ps, 20 levels
   global route overflow 867, of which 650 on M6 over and beside the staging column

The staging column stood at the east side of the spine, so every wire to the
south-east lane crossed over the macros, where M1 to M4 are blocked. Run top-3
moved the column to the middle of the spine. That made it worse: the column's
west pin edge then faced the densest logic, and global route overflowed by
14,046 (7,582 on M6 and 6,078 on M4). The parser's cells spread around the
column and its framing loop missed setup by 91.3 ps. The column went back to
the east side of the spine, which is the committed floorplan.

Run top-4 placed the committed floorplan (column at the east side again) with
the RTL of top-3.

================ ========== ========== ========== ==========
figure           top-2      top-3      top-4      top-5
================ ========== ========== ========== ==========
RTL              1be01d6    c366219    c366219    92c3dbe
staging column   east       middle     east       east
placed cells     94,858     96,272     94,258     95,380
setup WNS (ps)   -30.6      -91.3      -61.9      -30.4
setup TNS (ps)   -1,163     -9,898     -3,688     -840
hold at FF (ps)  -3.9       -1.6       +2.2       -5.2
GR overflow      867        14,046     1,030      not run
================ ========== ========== ========== ==========

::

   top-4  -61.9 ps  depth 20  u_frontend.u_parser/take_parity -> u_frontend.u_parser/u_bank.count[14]
          -61.7 ps  depth 11  u_frontend.u_parser/take_parity -> u_frontend.u_parser/first_data[278]
          -59.0 ps  depth 22  u_frontend.u_parser/take_parity -> u_frontend.u_parser/avail[2]
   overflow 1,030: M6 750, M4 191, M2 81, the rest on M3, M5 and M7

The parser's framing loop is 18 to 22 simple-gate levels deep in both runs and
needs an RTL fix before the top can close at 1.0 GHz. The ``dram_wready``
paths fan out from the port into the write buffer's counters. The remaining
overflow of top-2 is on M6 beside the staging column and is the next
floorplan item.

.. image:: ../doc/images/lre_top_congestion.png
   :width: 400

The congestion map is that of run top-4. In every top run the worst paths
start at the parser's pair select ``take_parity``, which drives about 640
loads, and run through its framing loop of 18 to 22 gate levels. The RTL was
then changed to keep four copies of the select, one for each 128-bit slice,
and to precompute the record limits ahead of the cursor select (worst parser
path 27 to 21 levels in Yosys's mapping, hotpage unchanged at 1,928). Run
top-5 placed that RTL on the same floorplan: WNS -30.4 ps, TNS -840 ps. The
worst paths now start at the registered shift decision ``shift_q`` and end in
the cursor, the record limits and the front end's idle flag, 19 to 20 levels.
Hold is not repaired before the clock tree.
