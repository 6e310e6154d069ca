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
moves the column to the middle of the spine. The parser's framing loop is 20
simple-gate levels deep and still needs an RTL fix. The ``dram_wready`` paths
fan out from the port into the write buffer's counters.

.. image:: ../doc/images/lre_top_congestion.png
   :width: 400
