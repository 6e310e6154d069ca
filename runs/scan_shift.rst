Scan shift through every chain
==============================

``make scan-shift`` checks the chains that the flow stitches after global
placement. ``scripts/scan_trace.py`` reads a gate netlist and follows every
chain from ``scan_in[k]`` through the SI and QN pins of the scan flops, and
through any buffer, inverter or latch between them, to the scan output it
reaches. That gives each chain's length and polarity, with one inversion for
every SDFH (QN only) and every inverter on the way. ``scripts/scan_shift.py``
then shifts an independent pseudo-random bit stream into every chain in
Verilator, with ``test_mode`` and ``scan_en`` at 1 and every flop starting
from a random value. For each chain it finds the delay and polarity at which
``scan_out[k]`` repeats ``scan_in[k]``, comparing every cycle from that delay
to the end (at least 256 bits), and the chain passes when exactly one delay
matches and it equals the traced length and polarity.

The standard cells are simulated from models that Yosys writes from the
platform's slow Liberty views at run time. The clock gates, which Yosys leaves
out, get a latch model written by the script, and the SRAMs use the models in
``sim/``. At the top, the lane's netlist is linked in for ``u_lane0`` to
``u_lane3``, so the lanes' chains are shifted from the top's pins.

The same trace checks four rules on every chain:

- every chain stays on one clock, or has a lockup latch where it changes,
  and starts on the clock of its ports (``scan_in[39]`` on ``pclk``, all
  others on ``clk``)
- no chain ends on a synchronizer's first stage (an instance name matching
  ``*stage1*``)
- every scan flop is on exactly one chain
- every scan flop's SE comes from ``scan_en``

Results on the placed netlists
------------------------------

The final netlists did not exist when this record was written. The netlists
checked were written from the placed databases with
``make scan-shift SCAN_STAGE=place``. These were the lane's run lane-3 (lane
RTL of 494e2e9, which is unchanged up to 03a62f7) and the top's run top-5
(RTL 92c3dbe). The top's placed netlist was linked with the lane-3 netlist.

====== ======== ====== ========== ============ ========== ========
level  chains   clock  length     polarity     measured   result
====== ======== ====== ========== ============ ========== ========
lane   0 to 6   clk    529        inverted     529        PASS
lane   7        clk    526        true         526        PASS
top    0 to 31  clk    as lane    as lane      as lane    PASS
top    32 to 37 clk    3,746      true         3,746      PASS
top    38       clk    3,741      inverted     3,741      PASS
top    39       pclk   89         inverted     89         PASS
====== ======== ====== ========== ============ ========== ========

::

   lane: SCAN SHIFT PASS: 8 of 8 chains shift their traced length, 4 of 4 chain rules met, 112 s
   top:  SCAN SHIFT PASS: 40 of 40 chains shift their traced length, 4 of 4 chain rules met, 995 s
   RULE PASS  every scan flop on exactly one chain  (43222 of 43222 scan flops on chains,
              flops without scan: 87 on tck, 1 on tck inverted)
   RULE PASS  no chain ends on a synchronizer first stage (*stage1*)  (7 first stages on chains)

Every chain is a plain string of SDFH flops with no inverter, so its polarity
is the parity of its length. No chain changes clock, so none needs a lockup
latch, and the flow inserts none. Seven synchronizer first stages sit on the
chains (one on chain 36, three on chain 37 and three on chain 39, the last of
them the ``pclk`` reset synchronizer's at position 76 of 89), and the last
flop of every chain is a data register. The 88 flops without scan are the TAP's,
which the architecture keeps off the chains.

The lane took 112 s (108 s of it the Verilator build, run with 2 threads).
The top took 995 s: 16 s for the trace, 978 s for the Verilator build of
217,060 instances, and 1 s for 7,748 shift cycles. These figures are from the
bench of 63f6391. The machine was shared with other runs, and an earlier run
of the same netlists took 97 s and 931 s.

Later databases
---------------

The placements that the clock-tree work started from (RTL of 92c3dbe, placed
again with the flow settings of that work, not yet recorded as runs) gave the
same chain lengths and passed, 8 of 8 and 40 of 40 (lane 95 s, top 843 s).

Two lane databases after clock-tree synthesis in that work passed 8 of 8 with the same lengths. In the later one, hold repair had put
4,053 buffers on the 4,229 chain links, between 315 and 755 a chain, since a
link from QN to the next SI has no logic and the next flop is close. The
trace follows the chain through them, and the simulation shifts through them
and through the clock tree's buffers and inverters without delays.

Checks seen to fail
-------------------

``make scan-shift-bad`` swaps the scan inputs of the middle flops of lane
chains 2 and 5 (``tests/cases/scan_bad_link.py``). The simulation no longer
finds either chain's own pattern at its output and shows where it went:

::

   chain  2   scan_in[2] -> scan_out[2]   length   529  netlist broken (ends at scan_out[5], not scan_out[2]),
              pattern not seen, carries scan_in[5] after 529  FAIL
   chain  5   scan_in[5] -> scan_out[5]   length   529  netlist broken (ends at scan_out[2], not scan_out[5]),
              pattern not seen, carries scan_in[2] after 529  FAIL
   SCAN SHIFT FAIL: 6 of 8 chains shift their traced length, 4 of 4 chain rules met, 108 s

``make scan-rules-bad`` swaps the scan inputs of the middle flops of top
chains 38 (``clk``) and 39 (``pclk``) and renames the last flop of chain 37
as a synchronizer first stage (``tests/cases/scan_bad_rules.py``):

::

   RULE FAIL  one clock per chain, lockup latch at every change  (0 lockup latches)
     chain 38 moves from clk to pclk at u_apb_bridge.request_wdata[20]$_DFFE_PP_ with no lockup latch
     chain 39 moves from pclk to clk at g_receive[0].u_receive.req_page_q[16]$_DFF_P_ with no lockup latch
   RULE FAIL  no chain ends on a synchronizer first stage (*stage1*)  (8 first stages on chains)
     chain 37 ends on u_bad_sync.stage1$_DFF_P_
   SCAN RULES FAIL

Chain balance
-------------

The ports give each lane eight chains and the top eight, but the top holds
26,306 of the 43,222 scan flops, 26,217 of them on ``clk``. Its seven ``clk``
chains are 3,746 flops long against 529 in the lanes, so one scan load takes
3,746 shift cycles where 40 balanced chains would take 1,081. This meets the
requirement as written and costs only tester time.

What was not checked
--------------------

- The final netlists. ``make scan-shift`` reads them by default and fails
  while they are missing.
- Shift timing. The simulation has no delays, so hold on the chain links is
  left to the shift-mode timing in sign-off.
- Capture cycles and unknown values. Verilator has two states, so the check
  shows that every chain shifts, not that any pattern is testable.
- A design netlist with a lockup latch. The trace accepts a latch (``DLL``
  or ``DHL``) where a chain changes clock. That was tried only on a
  four-cell netlist written for the purpose and not kept, and the latch's
  clock phase is not checked.

Results on the lane's final netlist
-----------------------------------

``make scan-shift-lane`` on the final netlist of run lane-7 (RTL 8929d9b, 112
more flops in the memory test's compare) passed in 111 s. Chains 0 to 6 are
543 flops long and chain 7 is 541, all inverted, and the four chain rules
hold for 4,342 of 4,342 scan flops. The top's final netlist does not exist
yet, so ``make scan-shift-top`` has not run on it.

Results on the final netlists of lane-8 and top-9
-------------------------------------------------

The chains of this pass are ordered by clock gate inside each track
(``runs/second_pass.rst``), with the same lengths. ``make scan-shift-lane``
on the final lane of run lane-8 passed in 110 s: chains 0 to 6 are 543 flops
long and chain 7 is 541, all inverted, and the four rules hold for 4,342 of
4,342 scan flops. ``make scan-shift-top`` on the final top of run top-9, with
the lane-8 netlist linked in for the four lanes, passed in 920 s: the 32
lane chains as in the lane, the top's seven ``clk`` chains 3,746 flops long
(3,741 for the last), and the ``pclk`` chain 89. The rules hold for 43,674
of 43,674 scan flops, with no lockup latch, since no chain changes clock,
and no chain ends on any of the 7 synchronizer first stages on chains. The
88 TAP flops on ``tck`` are kept off the chains.
