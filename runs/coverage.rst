Bench coverage
==============

The sign-off's coverage check builds the top-level testbench with Verilator
line and branch coverage, runs all eleven runs and merges them. A module's
instances count as one, so the four lanes and their units are counted once.
We ran it at both levels, each run in its own folder under ``build/coverage``::

   signoff run signoff/lre_lane.toml --only coverage --out build/coverage/lane -j 3
   signoff run signoff/lre_top.toml --only coverage --out build/coverage/top -j 3

The bar is 90% of lines and 90% of branches at each level. Both levels were
above it before any change, on commit f60f46f. We then added checked stimulus
for the branches that the ports can reach and ran the check again on commits
0d80569 and 2a9e860, with the same figures on both.

========= ========= ======================= ======================
level     commit    lines                   branches
========= ========= ======================= ======================
lane      f60f46f   100% (549 of 549)       99.58% (236 of 237)
lane      2a9e860   100% (549 of 549)       100% (237 of 237)
top       f60f46f   99.11% (1,560 of 1,574) 97.09% (768 of 791)
top       2a9e860   99.49% (1,566 of 1,574) 99.37% (786 of 791)
========= ========= ======================= ======================

The lane figures cover the shared wrappers in ``rtl/common`` as well. The
check reports that 1 point at the lane and 2 at the top lie in constant
functions or in code that parameters switch off, and it does not count them.

Added checks
------------

Every new stimulus is checked against *Aegir-LRE interfaces* or IEEE 1149.1.
No run was added, and the FIGURE lines are unchanged.

- ``+test=jtag_reset`` scans through Capture-IR to Exit1-IR, Pause-IR and
  Exit2-IR, and through Capture-DR to Exit1-DR, Pause-DR and Exit2-DR, with
  pauses before the first bit, in the middle and before the update. The IR
  must still capture ``01`` in its low bits, BYPASS must delay the data by one
  bit, and IDCODE must read ``0x1C0DE4E7``. This reaches the 16 TAP
  state-machine arms that were missed.
- ``+test=alias`` ends with a write of zero to ``DRAM_ERR_COUNT``, which must
  then read 0, because any write clears an RW1C counter. The run sent 7 error
  responses before it, and the run fails if it sent none.
- ``+test=power_on`` ends in test mode. With ``test_mode`` high the reset pins
  bypass their synchronizers, so ``xbus_out_valid`` must fall within the cycle
  in which ``dram_aresetn`` falls, where the functional mode takes two edges.
  This reaches the bypass arm of ``lre_reset_sync`` at both levels.

Each new check was seen to fail once on a bad input, in a copy of the bench
built under ``build/coverage``. Without the clearing write, ``DRAM_ERR_COUNT``
read 7. With ``test_mode`` left low, ``xbus_out_valid`` was still high after
``dram_aresetn`` fell. With one extra Shift-DR cycle after the middle pause,
BYPASS and IDCODE read wrong values::

   BENCH ERROR 2929.1 ns cycle 2929 jtag: BYPASS with pauses shifts 42 through, expected 4a
   BENCH ERROR 4329.1 ns cycle 4329 jtag: IDCODE with pauses reads 0e06e4e7, expected 1c0de4e7
   BENCH ERROR 30578.4 ns cycle 30578 APB: DRAM_ERR_COUNT after clearing reads 00000007, expected 00000000
   BENCH ERROR 21982.1 ns cycle 21982 power_on: XBUS_OUT_VALID still high in test mode with dram_aresetn low

The BYPASS data of 0d80569 (``0x5A``) had its third bit clear, so that bad
walk passed it. Commit 2a9e860 shifts ``0xA5`` instead, and the bad walk then
failed both scans as above.

``make sim-all`` passes all eleven runs on commit 2a9e860, with 11.3 s of
simulation in all on a shared machine (8.3 s on 0d80569) and the same figures
as before (``swap_page_cycles`` 256, ``apply_beats_per_kcycle`` 1,928).
``signoff run --only design,bench`` passes at both levels on 2a9e860.

Left uncovered
--------------

After the change the lane has no uncovered line or branch. At the top, 8
lines and 5 branches are left. No input at the ports reaches them within the
bench's budget, so none has a test.

========================================= ================================================
place                                     reason
========================================= ================================================
``lre_apb_bridge.sv:86`` and ``:87``      ``default`` arm of the bridge state. The state
                                          has two bits and three states, every arm loads
                                          one of the three, and reset loads IDLE, so the
                                          fourth code is never entered.
``lre_flush_ctrl.sv:66`` and ``:67``      ``default`` arm of the flush state, two bits
                                          and three states, as above.
``lre_page_port.sv:378`` and ``:379``     ``default`` arm of a lane's write-back state,
                                          three bits and five states, as above.
``lre_regs.sv:178`` (then arm)            saturation of ``ERR_COUNT`` and
                                          ``DRAM_ERR_COUNT`` at ``0xFFFF_FFFF``. These
                                          counters grow by at most one and two a cycle,
                                          so saturation needs more than 2.1 x 10^9
                                          cycles, against about 10^5 in a bench run.
                                          The ports can reach it, the budget cannot.
``lre_staging_bist.sv:89`` and ``:90``    a staging macro's fail bit. It is set only when
                                          a read returns a wrong value. Covered since
                                          2a09bdc by ``+test=mbist_fault`` (see
                                          *Bench bring-up and mutants*, Faulty macros).
========================================= ================================================

The top's run on the tree of 2a09bdc (``build/signoff-runs2/top-function``)
gives 99.62% of lines (1,579 of 1,585) and 99.37% of branches (787 of 792).
Its uncovered places are those above at their present lines (``lre_regs.sv``
at ``:177``), less the staging fail bit, and the else arm of
``lre_dispatch_lane.sv:236``. That arm is the guard of the lane-bus checks
inside the arm where reset is low, so only an unknown reset reaches it, which
the four-state run has and Verilator does not. The lane's run gives 100% of
lines (559 of 559) and of branches (237 of 237).

The coverage check took about 410 s a level here, most of it the Verilator
build. The CI's function checks do not run it yet.

Mutants on the new bench
------------------------

We ran the mutant check on commit 2a9e860 at both levels
(``signoff run ... --only mutants``). The added checks catch no further
mutant of this draw.

========= =============== ===================
level     all             control
========= =============== ===================
lane      27 of 30 (90%)  18 of 20 (90%)
top       27 of 30 (90%)  17 of 20 (85%)
========= =============== ===================

The lane keeps the five survivors listed in *Bench bring-up and mutants*,
Surviving mutants. The top's draw has changed with the parser timing work and
has six survivors. For each we found no input at the ports that shows it.
These are conclusions from reading the RTL, not proofs.

============================================== ==================================================
mutant                                         why no run shows it
============================================== ==================================================
``lre_lane_bist.sv:54`` (lane 1)               the sequencer's running flag is already high when
                                               the test starts, so the first w0 write goes out
                                               one cycle early as well. A second write of the
                                               same value changes no result.
``lre_lane_bist.sv:80`` (lane 2)               the test makes no macro access, with the same
                                               result and timing for fault-free macros.
                                               Caught by ``+test=mbist_fault`` since 2a09bdc
``lre_flush_ctrl.sv:31`` (lane 2 valid)        a lane's idle flag rises only after its window is
                                               empty and its credits are back, later than its
                                               ``wm_valid`` falls
``lre_clock_gate.sv:12`` (lane 1)              extra loads of the write register of slot 0. Every
                                               user reads it in the cycle after a correct load.
``lre_credit.sv:32`` (lane 0)                  differs only when two of the parser's header
                                               credits of lane 0 return in the cycle of a take. A
                                               lane has two header credits, so two cannot be owed
                                               while a third is taken.
``lre_dispatch_lane.sv:178`` (lane 2)          ``left[1]`` differs only if dispatch stalls inside
                                               a record. The lane FIFO holds at most nine chunks
                                               of the older record ahead of the next one, and the
                                               parser refills the banks well before the lane bus
                                               reaches them.
============================================== ==================================================

