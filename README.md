# Aegir-LRE replay engine

Aegir-LRE is the parallel redo-log replay engine of one 400G port of a
storage-node accelerator. It takes the port's redo log as 64-byte AXI4-Stream
beats, cuts it into records and applies each record's delta to an 8 KB
database page held in one of four replay lanes. Pages are swapped between the
lanes and DRAM over one 256-bit AXI4 port, and a watermark output gives the
oldest LSN that is in flight. The block is built in ASAP7 for 1.0 GHz as a top
(`lre_top`) with four hardened lanes (`lre_lane`) and 56 SRAMs.

![lre_top routed, run top-9, with its remaining routing violations marked](doc/images/lre_top_final.png)

**Status: not signed off.** The lane is signed off on its own: run lane-21
(`runs/fourteenth_pass.rst`, ECO of 676cb0a in three rounds, with the two
output drivers that stood 90 to 100 um from their pins placed beside them)
ended SIGNOFF PASS (28 checks passed) in a whole `signoff run`, with setup
+15.24 ps and hold +2.34 ps; figures in `runs/signoff.csv`. Its final views
pass `make lane-liberty` at every corner (worst 6.5, 8.4 and 6.9 ps at SS,
FF and TT, limit 10 ps; `runs/thirteenth_pass.rst`). The top has no
final database or sign-off on the corrected outline. Top-20, of the mended
APB RTL with the lane's global-route reserves (40% on M2, 30% on M3), is
the first top whose detailed route came near convergence: 57,470 violations
after its first iteration (top-19: 64,596, top-17: 73,874), then 10,603,
8,082, 436, 41, 19 and 13, and 3 at the flow's bound of 64 iterations
(5 h 9 min), all M2 spacing at the west edge of the first pair of staging
memories (`runs/fourteenth_pass.rst`). The top's ECO on top-20 makes the
memory-test result change of f1e68f8 and routes the nets at the staging
memories' edges again, with no timing repair yet (bf1ad34). Its detailed route had 742 violations after
its first iteration and was stopped in its second (694 at 50%), so the top
has no final database yet. On the ECO's placed netlist, equiv against
the synthesis of the RTL as it stands, rtl, structure, crossings and the
gate-level runs pass, and equiv and rtl fail on top-20's netlist from
before the ECO on exactly `result_done` and `result_fail`
(`runs/fifteenth_pass.rst`). The top's structure and crossings checks pass
on top-20's global-route and routed netlists. The lane's views carry an
earliest clock-to-output arc for every output (ae31137). A held-net ECO
route is in the flow as a trial option, set at neither level. Figures below
name their run. Every miss found is listed in `signoff/pending` and below.

## RTL freeze

The RTL was frozen at commit 1d7f42f. Runs lane-4 to lane-6, top-6 and top-7
are of that RTL. The outline was derived again from the placed runs of the
frozen RTL: the lane is 142.992 x 158.76 um, at 54.03% at placement in run
lane-10 (cells, taps and macros over the core, by `make lane-utilization
CHECK_STAGE=3_place`), and the die 430.704 x 331.56 um (142,804 um2),
derived in *Aegir-LRE specification*, Floorplan. Later RTL changes need a
reason from a report, a review or a failing test. These are made or known,
each with its report:

- Made in 8929d9b: the lane's memory-test compare (`u_bist/fail`) took the
  SRAM read data through a 64-bit compare and an OR tree in one cycle, and
  missed setup by 166.5 ps after global route (run lane-6,
  `runs/clock_tree.rst`). Each byte's mismatch is now registered, and
  `bist_done` rises one cycle later (`runs/first_pass.rst`). Runs lane-7,
  lane-8, top-8 and top-9 are of this RTL, at which the placed lane's
  utilization is 56.07% (56.09% in lane-8); the outline and the die are
  unchanged.
- Known: the dispatch path from the record check's header to each lane
  queue's bank counter is 18 to 20 gate levels and misses setup by 58.3 ps
  at the top's placement (run top-6, `runs/top_layout.rst`).
- Made in e77b002 and d706a5a, from failing bench tests (`apb_race`,
  `presetn_race`, `aresetn_race`; `runs/thirteenth_pass.rst`): an APB
  access met by a core reset request after the register file had answered,
  or a write whose setup phase fell just after `dram_aresetn` rose, could
  end with `apb_pslverr` and still take effect. The register file now
  decides the error once, with the effect, and answers nothing until its
  request synchronizer shows the pin after `dram_aresetn`. The bridge's
  `a_no_early_ready` check, which fired when `presetn` fell in mid-access,
  is off from the pin's fall until the synchronized reset holds (not
  synthesized). The change is in top-20, routed to 3 violations with no
  ECO yet; no final or signed-off top has it.
- Made in f1e68f8, from a failing bench test (`mbist_again`,
  `runs/mbist_again.rst`): a second memory test started by the integration
  notes' procedure while page reads were owed read DONE with the previous
  test's result, because DONE and FAIL were cleared only when March C- began,
  after the drain. They are now cleared when the reset control takes the
  start. Top-20 is of the RTL before this change, so the top's ECO makes it
  in the routed database (`flow/lre_top/eco_change.tcl`: one OR3 and two
  AND2 cells), and the top's synthesis reads the committed RTL with
  `eco/lre_top_rtl.patch` taken out, which rebuilds top-20 (`mk/flow.mk`,
  FROZEN TOP RTL). Sign-off compares the final netlist with a synthesis of
  the RTL as it stands (`make top-resynth`). Once a top run is synthesized
  from the mended RTL, the patch and that part of the change script are no
  longer needed; they apply to top-20 as of commit bf1ad34.
- Made in 65b1fa1: the lane-bus checks in `rtl/top/lre_dispatch_lane.sv`
  printed 60 assertion errors while the front-end reset was still unknown
  in the four-state run (`runs/fourstate.rst`). They now wait for a known
  reset, and a four-state run fails on any assertion error. The checks are
  not synthesized, so no netlist changes.

## Targets

Figures name the run that made them (records in `runs/`). Sign-off figures
are from the whole `signoff run` of runs lane-21 and top-9 unless a row
names another, with extracted parasitics and 5% OCV.

| target (customer's requirements) | bound | measured | run |
|---|---|---|---|
| setup and hold, func and shift, SS and FF | met | lane: met, setup +15.24 ps, hold +2.34 ps (lane-21; lane-20: +12.96 / +4.0 ps; lane-18: +15.7 ps at `scan_out[0]`, +2.2 ps at `in_wcredit`); lane-16: -26.9 / -0.27 ps. Top: setup -301.7 ps (func, SS, crossing-bus input), hold -57.0 ps (FF, a scan input), shift setup -3.44 ns (`scan_en` to the pclk chain). Flat: func -302.3 / -57.0 ps (lane-8, top-9) | lane-21, lane-20, lane-18, lane-16, top-9 |
| SLVT share of instances | at most 28% | 0% of 253,087 (LVT and RVT only) | `make slvt-share`, lane-8, top-9 |
| static IR per rail at 1.25 x peak | at most 3% (0.625% lane, 2.375% top) | lane routed 0.544% (VDD; VSS 0.422%, lane-16, logic 14.59 mW from the workload's activity and 16.4 mW of macros from the requirements' figures, an estimate); top placed 1.514% on the new grid (estimated power). Sign-off's own drop at peak: lane 0.44% (VDD, limit 0.5%, lane-21 and lane-20; 0.37% VSS in lane-20) | `make ir-map-lane`, lane-16; `make ir-maps`, top-10; sign-off lane-21 |
| page-table check in one cycle | one cycle, no exception | RTL assertion in every bench run; +368.3 ps on the routed lane, no exception on the path | bench, `make table-path`, lane-8 |
| watermark after an apply | at most 8 cycles | 6 cycles (lane 2, spine 4), RTL assertions in every bench run | bench, `make watermark-latency`, lane-8, top-9 |
| MBIST on 56 SRAMs and a TAP | passes on final netlist | `+test=mbist` passes on the RTL and in every gate-level run, synthesized and final, of both levels (22 of 22 each). `+test=mbist_fault`, with stuck read bits in 15 macros, reads FAIL and exactly those macros' bits on the RTL at both levels, on lane-21's synthesized and final netlists and on top-20's synthesized and routed netlists (sign-off's gatesim, 4 of 4 starts each; top-20 has no final netlist yet). `+test=mbist_again`, a second test started while page reads are owed, reads DONE only after its own test and FAIL for a macro faulty in that test alone, on the RTL, on the synthesized netlist of the RTL as it stands and on the top's ECO netlist (placed, before its route; sign-off's gatesim 24 of 24, 4 of 4 starts each), and fails on top-20's routed netlist from before the ECO, as it must. `+test=mbist_fault` passes on that ECO netlist too. Neither has run on a final top netlist (`runs/fifteenth_pass.rst`) | bench, lane-8, top-9, lane-21, top-20 (`runs/bench_and_mutants.rst`, `runs/thirteenth_pass.rst`, `runs/fourteenth_pass.rst`, `runs/mbist_again.rst`) |
| applied beats per 1,000 cycles (hotpage) | at least 1,900 | 1,928 | bench |
| cycles per 8 KB page transfer | at most 256 | 256 | bench |
| lane utilization at RTL freeze | 54% | 54.03% at placement on the derived outline (56.09% on the first one) | lane-10 (lane-8) |
| placed instances | about 122,000 estimated (lane about 26,000, top about 18,000 of its own); 190,990 planned from the frozen RTL's synthesis (4 x 26,228 + 86,078) | 4 x 35,361 + 111,643 = 253,087 routed, fill and taps left out | lane-8, top-9 |
| top cells of its own | about 18,000 estimated, 86,078 planned; the specification's limit is 90,000, and the size check allows 1.5 times it | 78,425 counted by the size check at sign-off (synthesized netlist, buffers and ties aside) | top-9 |

"bench" is `signoff run --only lock,design,bench,coverage,mutants` at both
levels on the RTL and bench of 11ed40e, as CI runs it (a dry run of `.ci/run`
with an empty HOME, CI PASS in 35 min 36 s beside the top's ECO): all twelve runs of
each bench pass, coverage is 100% of lines and branches in the lane and
99.62% of lines and 99.37% of branches at the top, and the mutant check
passes at both levels (lane 27 of 30 and 18 of 20 in control logic, top 27
of 30 and 18 of 20). The mutants that survive are listed with the reason in
`runs/coverage.rst` and `runs/bench_and_mutants.rst`. `make model` passes
both protocol models.

The project's own checks ran on the final databases of lane-8 and top-9:
the scan shift through all 8 lane chains and all 40 top chains
(`runs/scan_shift.rst`), the four-state reset simulation on both final
netlists (`runs/fourstate.rst`), flat timing in both modes at SS and FF,
and SLVT share, utilization, page-table path, watermark latency and the
lane's IR map (`runs/own_checks.rst`, `runs/second_pass.rst`). Each is seen
to fail on its bad input (`make scan-shift-bad fourstate-bad checks-bad
flat-timing-bad`).

## What is open

Each item is in `signoff/pending` with its figure.

- Time: on the machines of the thirteenth and fourteenth passes, with
  bench and CI runs beside, the lane takes 2 h 0 min of detailed route and
  3 h 4 min of ECO with its final stage, and the top 3 h 14 min to global
  route, 1 h 50 min of it the tree (lane-21, top-20); the twelfth pass's
  machine was about twice as fast. The top's detailed route took 5 h 9 min
  to the flow's bound of 64 iterations (top-20, 38.0 GB at most on 12
  threads), and it cannot run beside the lane's ECO route (16 to 17 GB)
  in 47 GB. A whole `make signoff` from a clean checkout has not been
  timed, and the top's route and ECO do not fit in seven hours after the
  lane's as things stand.
- Top routing: no top route has converged yet, so the top has no final
  database or sign-off on the corrected outline. Top-17's route began
  with 73,874 violations where the spine was packed at a density of 0.65
  (192 squares of 10 um over 1,200 signal pins); top-19 spreads it (density
  0.58, one site of padding a side), and its route began with 64,596
  violations (`runs/twelfth_pass.rst`), so the spine's pin density is not
  the whole cause. Both saw no global-route overflow at a flat 25% reserve
  while most violations were M2 end-of-line keep-outs and M3 spacing, as
  in the lane before its reserves were raised; top-20 takes the lane's
  reserves (40% on M2, 30% on M3), and its detailed route fell from 57,470
  violations to 3 at the bound of 64 iterations. The three are M2 spacing
  where wires end 13 nm short of the west edge of staging memories 0 and 1,
  whose 2 um halos block placement only (`runs/fourteenth_pass.rst`). The
  top's ECO puts a 20 nm M2 obstruction along the side edges of each staging
  memory and routes those two nets again; that route was stopped in its second
  iteration (694 violations at 50%).
- Top timing after spreading: top-20 misses setup by 55.16 ps after global
  route (estimate, 19 endpoints, the dispatch's lane-3 queue; top-19:
  -120.0 ps, top-17 at a density of 0.65: -35.04 ps) and hold by 3.71 ps.
  Its tree took 1,383 hold buffers, top-19's 3,263.
- Clock trees. Each clock-gate domain is delayed to a common latency at its
  entry pin, the lane's clock pin has a buffer of its own, and the lane's
  ECO splits clock leaves with slow or late edges (lane-15 passes clock
  slew and port skew). The top's tree is delayed until the lanes' pins can
  be driven 331 ps early, so its registers see the clock at about 600 ps at
  SS; its tree's repair took 4,344 hold buffers (32,642 in top-10).
- Top ECO: its repair may take SLVT cells and moves a late-enabled clock
  gate's clock up to 60 ps later where its registers leave room. On top-20
  it moved 33 clock gates' clocks by up to 59.8 ps (the dispatch's lane-3
  queue banks); that repair's route was stopped (see Top ECO timing).
- Static IR: the top's grid was rebuilt from the workload's current, and the
  project's map of the placed top-10 reads 1.514% against 2.375% at 1.25
  times its power, which is an estimate below sign-off's measured power.
  Sign-off's `ir` check passes on the routed lane (lane-21: 0.44% VDD,
  limit 0.5%) and is still to come on the routed top.
- The APB fixes are in top-20, and the memory-test result change is made
  in its routed database by the top's ECO, whose route was stopped before it ended. Neither has a
  final database or a whole sign-off run yet (pending row
  `rtl_mends_layout`). The top's structure and crossings checks pass on
  top-20's global-route and routed netlists, not yet on a final one. The
  faulty-macro runs (`+test=mbist_fault`, `+test=mbist_again`) wait for a
  final top netlist (pending row `mbist_fault_netlists`).
- Top ECO timing: the extraction of routed top-20 misses setup by 70.09 ps
  and hold by 23.73 ps. The ECO's timing repair took these to -1.52 and
  -6.32 ps estimated (4,125 cells, 8,140 nets), but its route did not end
  within the session, so the top's one ECO round makes the change alone for
  now (`LRE_ECO_REPAIR_FROM=2`, `runs/fifteenth_pass.rst`).
- Known gaps of the bench: an RW1C clear raced by a core reset is checked
  for its window only, because the reset clears both RW1C counters before
  any access can read them. A raced `CTRL.FLUSH` write is seen at the ingest
  port only where `rst_n` falls more than three `clk` cycles after the
  window boundary, since for any earlier fall, those that end with
  `apb_pslverr` included, the reset closes ingest first
  (`runs/apb_aresetn_race.rst`). Whether a write abandoned by `presetn`
  takes effect is left open by the interface and not checked.
- The top is far above the requirements' estimate of about 18,000 cells of
  its own. The front end's lane queues, parser and chunk cut need their cells
  for the throughput bound, so the top is now planned at its synthesized
  86,078 cells and the block at 190,990, against about 122,000 estimated
  (*Aegir-LRE specification*, Size).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `pkg/`, `common/` (SRAM, clock-gate and synchronizer wrappers), `lane/`, `top/` |
| `sim/` | behavioural models of the four SRAM macros and the clock gate |
| `tb/`, `model/` | self-checking testbench and its reference model; `tb/scan/` and `tb/fourstate/` for the scan and reset checks |
| `model/protocol/` | Murphi models of the replay protocol |
| `flow/` | SDC by mode and ORFS configuration and Tcl hooks for each level |
| `scripts/` | the project's own checks and flow helpers |
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits |
| `doc/` | specification, interfaces, design review, integration notes, protocol models |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that the project's checks must fail on |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, and `rumur`
(Debian package) for the protocol models. Nothing of the kit is copied into
the repository. `build/` holds every generated file.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` on a clean checkout |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through global placement with its checks, the floorplan check, and `signoff run --early` at both levels |
| `make sim TEST=workload` | one bench test in Verilator (`make sim-all` for all fifteen; sign-off runs the top's last four as one run) |
| `make model` | both protocol models (outside CI, about a minute) |
| `make lane-place`, `make top-place` | the flow of a level through placement |
| `make lane-final`, `make top-final` | the flow of a level through clock tree, routing, fill and GDS (`-cts`, `-groute`, `-route` stop earlier) |
| `make top-congestion` | global route of the placed top, with its congestion map |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks, with a table of results |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and IR maps of both levels under `build/handoff` |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make checks` | the project's own checks on the final netlists and databases |
