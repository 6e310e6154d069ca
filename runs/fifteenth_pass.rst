Fifteenth pass: the memory-test result mend, and the top's ECO on routed top-20
=================================================================================

The build folder of the fourteenth pass (``/var/cache/lre-build21``) was
still there, with lane-21's final database and top-20's routed database.

The mend
--------

A second memory test started by the integration notes' procedure, while the
drain waited for slow page reads, read DONE = 1 with the first test's result
at its first MBIST_STAT capture. ``lre_mbist_ctrl`` cleared DONE and FAIL
only when ``bist_start`` rose, after the drain. From f1e68f8 they are also
cleared by ``test_request`` while ``bist_start`` is low, which is exactly
when the reset control takes a start. The bench's new ``+test=mbist_again``
(joined to the ``mbist`` run) fails on the RTL before f1e68f8 and passes
after it (``runs/mbist_again.rst``).

The top's layout
----------------

Top-20 is routed from the RTL before f1e68f8, so the mend is made by ECO on
its routed database rather than in a new top run, which would take about
8.5 hours to detailed route on this machine (top-20: 3 h 15 min to global
route, 5 h 9 min of detailed route).

- ``eco/lre_top_rtl.patch`` is the RTL change since top-20. The top's
  synthesis reads the committed RTL with the patch taken out, which is top-20's
  RTL byte for byte: its synthesis stamp, computed from the copy, equals
  top-20's, so no stage of top-20 ran again.
- ``make top-resynth`` synthesizes the RTL as it stands (2 min 38 s), and
  sign-off's ``files.synth`` names that netlist.
- ``flow/lre_top/eco_change.tcl``, sourced by the ECO's first repair
  session, ANDs the next state of ``result_done`` and ``result_fail`` with
  ``OR3(!request_seen, mbist_acknowledge, frontend_bist_start)``:

  .. code-block:: text

     [INFO FLW-0960] eco change: u_mbist_ctrl.result_done$_SDFFE_PP0P_/D now _1459_ AND eco_mbist_keep
     [INFO FLW-0960] eco change: u_mbist_ctrl.result_fail$_SDFFE_PP0P_/D now _2332_ AND eco_mbist_keep

- The same script puts a 20 nm M2 obstruction along both side edges of the
  four staging memories and destroys the wires of the two nets that top-20's
  route report names, so that no via lands on the M3 track next to a
  memory's edge, where the three violations were:

  .. code-block:: text

     violation type: Metal Spacing
        srcs: net:u_frontend.read_data\[75\] inst:u_frontend.u_staging.g_pair\[0\].g_half\[0\].u_sram/g_64x256.u_macro
        bbox = (247.9550, 17.1540) - (247.9680, 17.1720) on Layer M2

  The net's M3 wire runs on the track at x = 247.941 um beside the memory
  (x from 247.968 um), and the M2 of its VIA23 ends at 247.955 um.

First ECO try
-------------

The first round's repair read setup -70.09 ps and hold -23.73 ps on top-20's
extraction, moved 33 clock gates' clocks later (up to 59.8 ps, the dispatch's
lane-3 queue banks), and after three estimate passes read -1.52 / -6.32 ps
with 4,125 cells added, moved or resized and 8,140 nets to route again. Its
route stopped at once:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net g_receive\[1\].u_receive.wm_lsn\[30\]
   [ERROR DRT-0218] Guide is not connected to design for net g_receive\[1\].u_receive.wm_lsn\[44\]

The repair had put a hold buffer behind lane 1's ``wm_lsn`` outputs, whose
pins are on M6, and the ECO gave a changed net guides on M1 to M4 only.
From 4a7147c a block pin above M4 gets its cell on every layer from M2 up to
its own, as a port does. No lane macro has a pin above M4, so the lane's ECO
is unchanged (its stamps were renewed without running). The top now takes
one ECO round, since a second would not end within the session.

Second try
----------

The stage ran again from its extraction on 4a7147c. The repair repeated the
first try's to the figure (same 4,125 cells and 8,140 nets), and the route
passed its guide checks.

Gate-level runs before the ECO
------------------------------

Sign-off's gate-level group with the top's routed database before the ECO
(``signoff run signoff/lre_top.toml --only gatesim -D top_database=5_route
-j 3``, 39 min beside the ECO's repair and route and a CI run) read the
synthesized netlist of the RTL as it stands and top-20's routed netlist:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2356 s
           fail final/test=mbist,mbist_again,sram_fault=42_17_1,sram_fault_ns=46500_47900: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors)

   BENCH ERROR 45049.1 ns cycle 45049 mbist_again: MBIST_STAT 000000000000001 (DONE 1 FAIL 0) captured 262 cycles after the second start, with responses still owed, so this test's March C- has not run

Every run passes on the mended RTL's synthesized netlist from all four
starts, ``mbist_again`` included, and ``mbist_again`` fails on top-20's
routed netlist as it does on the RTL before f1e68f8, so the test sees the
fault in a netlist too. This is a partial run, not a sign-off.

CI
--

Dry runs of ``.ci/run`` on a clone with an empty HOME: CI PASS on 11ed40e in
35 min 36 s, beside the ECO and the gate-level run above, and on c54c970 in
35 min 11 s.

Third try: the change alone
---------------------------

The second try's route, with the timing repair's 8,140 nets to route again,
had 23,734 violations at 60% of its first iteration after 32 minutes and
35 GB. Top-20's own route took five hours from 57,470, so the try was
stopped, and from bf1ad34 the top's first ECO round makes the change alone
(``LRE_ECO_REPAIR_FROM=2``); a later round would repair timing on an
extraction that includes it. The repair session then read:

.. code-block:: text

   worst slack max -70.09
   worst slack min -23.73
   [INFO FLW-0930] eco: 9 cells added, moved or resized, 23 nets to route again

The extraction of routed top-20 misses setup by 70.09 ps and hold by
23.73 ps, and this round repairs neither.

The route's first iteration took 55 min 40 s on 12 threads (37.1 GB at
most) and left 742 violations, most of them M2 (445) and M1 (197) metal
spacing:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   CutSpcTbl            0      0      0      0      5      0
   EOL                  0      2      0      4      0      1
   Metal Spacing      197    445      0      5      0      1
   Short                0     17      1     24      1      4
   eolKeepOut           0     13      0     13      0      9

Its second iteration had reached 50% with 694 violations after 27 minutes
when it was stopped by hand: at that pace neither the route nor the final
stage would have ended within the pass, and the CI run beside it was down to
3 GB of free memory. The stage has no stamp and runs again from its
extraction.

Logic checks on the ECO's netlist
---------------------------------

The third try's repair session wrote its database (``5_4_eco.odb``: the
change placed and legalized, its 23 nets not yet routed) before the route
began. Sign-off's logic checks on it, a partial run and not a sign-off:

.. code-block:: text

   signoff run signoff/lre_top.toml --only equiv,rtl,structure,crossings -D top_database=5_4_eco -j 4
   PASS  structure    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  crossings    12 of 12 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 291 s

So the netlist with the ECO's three cells equals, register by register, the
synthesis of the RTL as it stands (equiv) and that RTL itself (rtl). The
same equiv on top-20's routed netlist from before the ECO fails on exactly
the two registers that the change touches:

.. code-block:: text

   signoff run signoff/lre_top.toml --only equiv,rtl -D top_database=5_route -j 2
   FAIL  equiv        5 of 6 items passed, 204 s
           fail registers: 2 of 26396 registers' next states differ from the synthesised netlist: u_mbist_ctrl.result_done, u_mbist_ctrl.result_fail
   FAIL  rtl          5 of 6 items passed, 491 s
           fail registers: 2 of 26420 registers' next states differ from the RTL: u_mbist_ctrl.result_done, u_mbist_ctrl.result_fail

Sign-off's gate-level group on the same ECO netlist (``--only gatesim -D
top_database=5_4_eco -j 6``) passes 24 of 24 in 1,274 s: all twelve bench
runs on the mended RTL's synthesized netlist and on the ECO's netlist, each
from three random starts and from all ones, ``mbist_again`` and
``mbist_fault`` included. Before the ECO, ``mbist_again`` failed on top-20's
routed netlist (above).

Not run
-------

- The top's final stage, views and power sources, and every sign-off check
  on a routed ECO'd database (frozen, timing, layout and decks, and the
  logic checks above on a final netlist).
- A timing repair of the top that reaches a final database. The second
  try's repair (``runs/runs.csv``, top-20-eco2) is the only estimate.
- ``+test=mbist_again`` and ``+test=mbist_fault`` on a final, routed top
  netlist (they pass on the ECO's placed netlist, whose logic the route does
  not change).

Next
----

Run ``make top-eco`` again (about 20 minutes to the route, then the route),
``make top-final``, and sign-off on the final top. Then a second round with
the repair (``lre_top_ECO_ROUNDS`` 2), or a top run synthesized from the
RTL as it stands, which would retire ``eco/lre_top_rtl.patch`` and the
change part of ``flow/lre_top/eco_change.tcl``.
