Sixteenth pass: the top's ECO routed with the other nets held, a final top, and its sign-off
==============================================================================================

The build folder of the fifteenth pass (``/var/cache/lre-build21``) was
still there, with top-20's routed database, lane-21's final database and the
synthesis of the RTL as it stands. Top-20 is of the RTL before f1e68f8; its
ECO makes the memory-test result change of f1e68f8 in the routed database
(``runs/fifteenth_pass.rst``). This pass routed that ECO, built the final top
from it and ran the top's whole sign-off on it.

Why the route was slow
----------------------

The fifteenth pass's change-only ECO touched 9 cells and 23 nets, and its
whole-block detailed route still took 55 min 40 s for its first iteration
and left 742 violations. Given a routed block, the router works over the
whole die in every iteration, whatever the number of touched nets
(``runs/ninth_pass.rst``). The held-net route of the ninth pass
(``flow/common/eco_held.tcl``), a trial set at neither level until now,
writes every other net as a special net with its exact shapes and routes the
touched nets alone. From b133934 the top sets ``LRE_ECO_HELD=1``.

The same commit keeps the M2 obstructions at the staging memories' west
edges only. In top-20's routed DEF the only M2 shapes within 60 nm of those
memories' side edges are the three vias of the violations on the west side
and five vias 59 nm east of the east edges, which a 20 nm strip there would
have brought within spacing.

First try: the router still took the track
------------------------------------------

The held route (25 nets, every one of the other 105,645 held) ran in about
two minutes a pass, but both passes left read_data[75] on the M3 track
27 nm from memory 0's west edge, down to its M4 pin, with an M2 jog into the
new strip:

.. code-block:: text

   violation type: Metal Spacing
        srcs: inst:u_frontend.u_staging.g_pair\[0\].g_half\[0\].u_sram/g_64x256.u_macro net:u_frontend.read_data\[75\]
        bbox = (247.9550, 14.6880) - (247.9680, 14.7060) on Layer M2
   violation type: Short
        srcs: obstruction:  net:u_frontend.read_data\[75\]
        bbox = (247.9480, 14.6880) - (247.9550, 14.7060) on Layer M2

The run was stopped. From e62c808 the track itself is obstructed on M3 as
well (14 nm wide, from 18 nm to 32 nm off the edge, 22 nm clear of the next
track), so a pin on the edge is reached on M4. Only five nets used that M3
track in top-20, all to memory pins.

Second try: the check of the whole top ran out of memory
--------------------------------------------------------

The held route's first pass now left no violation, and the router's check
of the merged top, in a session of its own, was killed by the kernel at
48 GB; the stage then began the whole-block route and was stopped. The same
check alone on 12 threads was killed at 48.9 GB after 2 min 42 s, while a
check of a 25 x 15 um box took 20 s and 3.4 GB.

The box check also showed that the router's own check finds violations in
wiring that no ECO touched: 15 in that box of routed top-20 (3 corner
spacings, 9 end-of-line keep-outs, 1 end-of-line spacing, 2 metal spacings),
the same with the routing layers set as in the route, whereas top-20's
route had ended with 3 in the whole die. From a078e98 the check covers each
routed net's guides with 2 um round them, and only a violation that names a
net routed in the pass counts. ``LRE_ECO_HELD_ONLY=1``, set at the top,
stops the stage where a held pass cannot run, and after the fourth pass
keeps its wiring and writes what is left to ``5_eco_drc.rpt`` instead of
routing the whole top. The report parser was seen to fail on a line it
cannot read and on a violation without a bbox line.

Third try: the ECO
------------------

``make top-eco`` on a078e98 took 53 minutes: extraction, constraints and
the change's session 13 minutes, the route session 40 minutes in four held
passes.

.. code-block:: text

   [INFO FLW-0961] eco change: 8 M2 and M3 obstructions at the staging memories' edges, 2 nets of the route's report routed again (g_receive[2].u_receive.pp_req_lsn[47], u_frontend.read_data[75])
   [INFO FLW-0930] eco: 9 cells added, moved or resized, 23 nets to route again

==== ============ ================================= ===================
pass nets routed  router's violations, iterations   check round them
==== ============ ================================= ===================
1    25           67, 16, 12, 0                     183, 7 on the nets
2    12           87, 9, 4, 0                       96, 5 on the nets
3    9            55, 1, 0                          81, 6 on the nets
4    9            37, 2, 1, 1, 0                    50, 1 on the nets
==== ============ ================================= ===================

Each check's violations on the routed nets were corner spacings with a held
neighbour, which the router does not apply against special nets; the next
pass routed both nets of each. One is left:

.. code-block:: text

   violation type: Corner Spacing
        srcs: net:_1770_ net:_1799_
        bbox = (151.3980, 99.1180) - (151.4160, 99.1210) on Layer M3

The three M2 violations at the staging memories' west edges that top-20's
route had left are gone: no check of the four passes names a staging memory.
The ECO made no timing repair (``LRE_ECO_REPAIR_FROM=2``): its extraction
of routed top-20 misses setup by 70.09 ps and hold by 23.73 ps, both
corners loaded.

Final top
---------

``make top-final`` took 14 minutes (fill, 12 min 40 s of reports, GDS merge with lane-21's
GDS). The top's final views then stopped at the slow corner:

.. code-block:: text

   Error: abstract.tcl, 171 views: 1031 outputs need an early arc, 1030 were written

tdo leaves on the falling tck edge, and only rising_edge groups were copied
with an early arc. From eb4dd9d a falling-edge arc's copy is conditional on
the clock being low. No view of the lane has a falling_edge group (placed,
tree and final, every corner), so the lane's views are the same under the
change, and the stages that follow from them were stamped without running.
The top's views were then written, each corner in a session of its own:

.. code-block:: text

   [INFO FLW-0921] views: early clock-to-output arcs for 1031 outputs

Sign-off
--------

The whole sign-off of the final top, ``signoff run signoff/lre_top.toml
-j 12 --record`` on eb4dd9d's final database (run top-20-eco4), took
2 h 15 min beside the top's views and a CI run:

.. code-block:: text

   SIGNOFF FAIL lre_top (not signed off): 21 passed; failed: macros, ir, lvs, slack, electrical; open: routing, drc, clocks, levels; not applicable: antenna, rebuilt, faults, record

=========== ============================================================
result      checks
=========== ============================================================
pass        lock, size (79,780 cells), placement, structure, grid,
            design, crossings, frozen, equiv, parasitics, corners, bench
            (17 of 17), coverage, gatesim (24 of 24), rtl, power
            (328.9 mW), mutants, exceptions, constrained, sdc, goals
fail        slack, electrical (slew); ir, lvs and macros only on pending
            rows under which nothing fails any more
open        routing, drc, clocks, levels (each under a pending row)
=========== ============================================================

- equiv and rtl pass against the synthesis of the RTL as it stands and that
  RTL, so the final netlist has the memory-test result change of f1e68f8;
  gatesim runs every bench run, ``mbist_again`` and ``mbist_fault``
  included, on that synthesis and on the final netlist from four starts.
- frozen: the ECO kept top-20's ports, pins, pin order and outline.
- ir passes: 1.70% on VDD (11.9 mV in lane 0) and 1.86% on VSS (13.0 mV in
  lane 1), limit 1.9%, with the 48 bumps' feed points. lvs passes with no
  short (top-9 had 3,251), and macros with the routed lane's abstract; their
  pending rows and those of output hold, capacitance and port buffers were
  removed.
- slack, with no timing repair in the ECO:

  .. code-block:: text

     fail setup/func/SS: -0.069726 ns, u_frontend.u_dispatch.g_lane[0].u_lane/bank_count[1]$_SDFF_PP0_/QN to u_frontend.u_dispatch.g_lane[0].u_lane/disp_data[89]$_DFF_P_/D; 169 of 55981 endpoints miss, by 3.46 ns in all
     fail hold/func/FF: -0.024198 ns, u_frontend.u_staging.write_ptr[3]$_SDFF_PP0_/QN to u_frontend.u_staging.g_pair[1].g_half[0].u_sram/g_64x256.u_macro/addr_in[2]; 309 of 55973 endpoints miss
     fail setup/shift/SS: -0.012119 ns, rst_n to u_regs/page_base[47]$_SDFFE_PP0P_/D; 4 of 82390 endpoints miss
     fail hold/shift/FF: -0.08512 ns, u_apb_bridge.request_address[3]$_DFFE_PP_/QN to u_regs/response_rdata[8]$_SDFFCE_PN0P_/D; 442 of 82382 endpoints miss
     fail output_setup/func/SS: -0.017519 ns, u_lane2/scan_out[3] to scan_out[19]; 2 of 1031 endpoints miss
     fail output_setup/shift/SS: -0.021697 ns, dram_aresetn to dram_arvalid; 3 of 1031 endpoints miss

  Output setup had no pending row and has one now.
- electrical: 157 pins over the 0.32 ns slew limit at SS (worst
  0.530 ns in lane 2's dispatch queue), 10 at TT and 54 at FF (worst
  ``clkbuf_macro_7/A``, 0.394 ns at TT).
- clocks: port skew 63.1 ps at SS (512 of 2,854 port registers over 50 ps),
  clock slew 115.1 ps at TT (69 of 26,396 pins over 60 ps).
- drc: the deck ran on 300 of 1,496 windows. One rule outside those that
  stock blocks break too: V7.AUX.1, 14 markers along y = 171.09 um from
  x = 2.43 um, at the die's west edge.
- routing:

  .. code-block:: text

     fail rules/Corner_Spacing/M3: 1: _1770_ and _1799_ at 151.407 99.119 um
     fail rules/Lef58EolKeepOut/M2: 1: obstruction: and obstruction: and u_frontend.read_data[386] at 247.934 49.104 um
     fail rules/Short/M3: 4: obstruction: and obstruction: and u_frontend.read_data[275] at 247.943 50.558 um, ... u_frontend.read_data[808] at 247.943 146.582 um, ... net25284 at 247.943 108.635 um and 1 more

  The corner spacing is the one the ECO's route left. The other five are
  top-20's own wires, which were clean in its route, read against the ECO's
  steering obstructions: ORFS writes ``6_final.odb`` before it deletes
  routing obstructions for the final DEF, so the final database kept them
  (the GDS, streamed from the DEF, has none). From 94d76b9 the top's final
  report hook takes exactly those eight out (``flow/lre_top/final_rc.tcl``,
  seen to fail when one is missing), and the hook is an input of the final
  stage.
- levels: the lane's report of lane-21 says PASS but is read as changed
  since, by ``rtl/top/lre_mbist_ctrl.sv`` and ``rtl/top/lre_regs.sv``.

Partial run on the final database without the obstructions
----------------------------------------------------------

``make top-final`` on 94d76b9 (14 minutes) wrote the final database again:

.. code-block:: text

   [INFO FLW-0964] final: 8 ECO obstructions at the staging memories' edges taken out

and ``make top-final-views`` wrote the top's views again (1,031 early arcs
at each corner). A partial sign-off on it (``signoff run
signoff/lre_top.toml --only routing,frozen,placement,lvs,structure -j 5
--out build/signoff/lre_top-partial``), not a sign-off:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  frozen       4 of 4 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 1133 s

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 3568 s
           fail rules/Corner_Spacing/M3: 1 in .../lre_top-partial/routing/violations.txt: _1770_ and _1799_ at 151.407 99.119 um

With the obstructions out, sign-off's routing check reads only the corner
spacing that the ECO's route left: the four shorts and the end-of-line
keep-out of the whole run are gone.

The lane's whole sign-off ran again on lane-21's unchanged layout, so that
the top's levels check reads a current lane report:

.. code-block:: text

   signoff run signoff/lre_lane.toml -j 6 --record
   SIGNOFF PASS lre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

in 62 minutes, beside the partial top run and a CI run; its figures in
``runs/signoff.csv`` are unchanged. The top's levels check then passes
(``--only levels``, 19 s), and its pending row was removed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 19 s
           fail pending/lre_lane: nothing fails under the pending row lre_top:levels:lre_lane: remove the row

Not run
-------

- A timing repair of the top that reaches a final database: the next ECO
  round, with the repair, routed with the other nets held. The fifteenth
  pass's repair touched 8,140 nets; the held route and its check round
  them have run on 25 nets only.
- The project's own checks (scan shift, four-state, flat timing, IR maps)
  on the final top; they last ran on top-9.
- ``make handoff`` and a release run.
