# Aegir-LRE replay engine

Aegir-LRE is the parallel redo-log replay engine of one 400G port of a
storage-node accelerator. It takes the port's redo log as 64-byte AXI4-Stream
beats, cuts it into records and applies each record's delta to an 8 KB
database page held in one of four replay lanes. Pages are swapped between the
lanes and DRAM over one 256-bit AXI4 port, and a watermark output gives the
oldest LSN that is in flight. The block is built in ASAP7 for 1.0 GHz as a top
(`lre_top`) with four hardened lanes (`lre_lane`) and 56 SRAMs.

![lre_top final, run top-20-eco4 (top-20 with its ECO)](doc/images/lre_top_final.png)

**Status: not signed off.** Sign-off has not run on lane-22 or top-21,
the layouts that the flow of 6c1a386 builds (`runs/seventeenth_pass.rst`),
and `make metal-gaps`, one of `make signoff`'s own checks, fails on the
final GDS of both: 63 short-edge gaps in judged rules in lane-22's (19
M1.S.5, 44 M4.S.3) and 492 in top-21's, its four lanes' included (What is
open, Short-edge gaps). Lane-22's ECO estimate is setup +16.22 ps and
hold +3.35 ps. The last lane signed off is lane-21, an earlier layout of
the lane (ECO of 676cb0a, `runs/fourteenth_pass.rst`): SIGNOFF PASS (27
checks passed, `runs/sixteenth_pass.rst`) with setup +15.24 ps and hold
+2.34 ps (`runs/signoff.csv`); its final views pass `make lane-liberty`
at every corner (worst 6.5, 8.4 and 6.9 ps at SS, FF and TT, limit
10 ps; `runs/thirteenth_pass.rst`). `make metal-gaps` has not run on
lane-21's GDS. The top's ECO makes the memory-test result change of
f1e68f8 and routes its nets in up to eight held passes; in top-21 the last
leaves no violation, and `make metal-gaps` reads no M3.S.6 gap in its GDS
(What is open, Top routing). The top's last whole `signoff run` (run
top-20-eco4, whose detailed route top-21 repeats, with four held passes;
`runs/sixteenth_pass.rst`) ended SIGNOFF FAIL with 21 checks passed,
among them equiv against the synthesis of the RTL as it stands, rtl,
structure, crossings, frozen, gatesim (24 of 24, `mbist_again` and
`mbist_fault` on the final netlist included), power (328.9 mW) and sdc,
constrained and exceptions. It fails on slack (setup -69.7 ps at SS in
func mode, hold -24.2 ps at FF in func mode and -85.1 ps in shift mode,
output setup -21.7 ps) and slew (157 pins at SS), since the top's ECO
makes no timing repair yet, and on routing, drc and clocks. Its ir (1.70%
VDD, 1.86% VSS, limit 1.9%), lvs and macros checks met their limits and
failed only on pending rows with nothing under them, which the list no
longer has; its levels check passes in a partial run (`--only levels`)
against the lane's sign-off of lane-21. Both levels' views carry an
earliest clock-to-output arc for every output, tdo's on the falling edge
included. Figures below name their run. What is open lists what is not
met.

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
  synthesized). The change is in top-20 and so in the first final top (run
  top-20-eco4), whose sign-off fails on other items (see Status).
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
  longer needed; they apply to top-20 as of commit bf1ad34. The first final
  top (run top-20-eco4) has the change: sign-off's equiv and rtl pass on its
  netlist, and `mbist_again` passes on it in sign-off's gatesim.
- Made in 65b1fa1: the lane-bus checks in `rtl/top/lre_dispatch_lane.sv`
  printed 60 assertion errors while the front-end reset was still unknown
  in the four-state run (`runs/fourstate.rst`). They now wait for a known
  reset, and a four-state run fails on any assertion error. The checks are
  not synthesized, so no netlist changes.

## Targets

Figures name the run that made them (records in `runs/`). Sign-off figures
are from the whole `signoff run` of runs lane-21 and top-20-eco4 unless a
row names another, with extracted parasitics and 5% OCV.

| target (customer's requirements) | bound | measured | run |
|---|---|---|---|
| setup and hold, func and shift, SS and FF | met | lane: met, setup +15.24 ps, hold +2.34 ps (lane-21; lane-20: +12.96 / +4.0 ps; lane-18: +15.7 ps at `scan_out[0]`, +2.2 ps at `in_wcredit`); lane-16: -26.9 / -0.27 ps. Top (top-20-eco4, no timing repair in its ECO): setup -69.7 ps (func, SS, lane 0's dispatch queue), -12.1 ps (shift, SS), output setup -21.7 ps; hold -24.2 ps (func, FF, staging address), -85.1 ps (shift, FF, APB bridge into the register file); top-9: setup -301.7 ps, hold -57.0 ps. Flat: func -302.3 / -57.0 ps (lane-8, top-9) | lane-21, lane-20, lane-18, lane-16, top-20-eco4, top-9 |
| SLVT share of instances | at most 28% | 0% of 253,087 (LVT and RVT only) | `make slvt-share`, lane-8, top-9 |
| static IR per rail at 1.25 x peak | at most 3% (0.625% lane, 2.375% top) | lane routed 0.544% (VDD; VSS 0.422%, lane-16, logic 14.59 mW from the workload's activity and 16.4 mW of macros from the requirements' figures, an estimate); top placed 1.514% on the new grid (estimated power). Sign-off's own drop at peak: lane 0.44% (VDD, limit 0.5%, lane-21 and lane-20; 0.37% VSS in lane-20); top 1.70% VDD and 1.86% VSS (limit 1.9%, top-20-eco4, with the bumps as feed points) | `make ir-map-lane`, lane-16; `make ir-maps`, top-10; sign-off lane-21, top-20-eco4 |
| page-table check in one cycle | one cycle, no exception | RTL assertion in every bench run; +368.3 ps on the routed lane, no exception on the path | bench, `make table-path`, lane-8 |
| watermark after an apply | at most 8 cycles | 6 cycles (lane 2, spine 4), RTL assertions in every bench run | bench, `make watermark-latency`, lane-8, top-9 |
| MBIST on 56 SRAMs and a TAP | passes on final netlist | `+test=mbist` passes on the RTL and in every gate-level run, synthesized and final, of both levels. `+test=mbist_fault`, with stuck read bits in 15 macros, reads FAIL and exactly those macros' bits, and `+test=mbist_again`, a second test started while page reads are owed, reads DONE only after its own test and FAIL for a macro faulty in that test alone; both pass on the RTL, on lane-21's netlists (mbist_fault) and on the top's synthesized and final netlists (sign-off's gatesim of top-20-eco4, 24 of 24, 4 of 4 starts each). `mbist_again` fails on top-20's routed netlist from before the ECO, as it must (`runs/fifteenth_pass.rst`) | bench, lane-21, top-20-eco4 (`runs/bench_and_mutants.rst`, `runs/mbist_again.rst`, `runs/sixteenth_pass.rst`) |
| applied beats per 1,000 cycles (hotpage) | at least 1,900 | 1,928 | bench |
| cycles per 8 KB page transfer | at most 256 | 256 | bench |
| lane utilization at RTL freeze | 54% | 54.03% at placement on the derived outline (56.09% on the first one) | lane-10 (lane-8) |
| placed instances | about 122,000 estimated (lane about 26,000, top about 18,000 of its own); 190,990 planned from the frozen RTL's synthesis (4 x 26,228 + 86,078) | 4 x 35,361 + 111,643 = 253,087 routed, fill and taps left out | lane-8, top-9 |
| top cells of its own | about 18,000 estimated, 86,078 planned; the specification's limit is 90,000, and the size check allows 1.5 times it | 79,780 counted by the size check at sign-off (synthesized netlist of the RTL as it stands, buffers and ties aside; 78,425 in top-9) | top-20-eco4 |

"bench" is `signoff run --only lock,design,bench,coverage,mutants` at both
levels on the RTL and bench of 11ed40e, as CI runs it (a dry run of `.ci/run`
with an empty HOME, CI PASS in 34 min 57 s on eb4dd9d beside the top's sign-off): all twelve runs of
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
lane's IR map (`runs/own_checks.rst`, `runs/second_pass.rst`). The
short-edge gap check (`make metal-gaps`) ran on the final GDS files of
lane-22 and top-21 only (`runs/seventeenth_pass.rst`). Each is seen
to fail on its bad input (`make scan-shift-bad fourstate-bad checks-bad
flat-timing-bad`).

## What is open

Each miss of a check has a row in `signoff/pending` with its figure, and
each item below names its rows. Two items have no row, since no check
fails on them: Time (no limit of the requirements bounds it) and Known
gaps of the bench (weaknesses that no check reports).

- Time: on the machines of the thirteenth and fourteenth passes, with
  bench and CI runs beside, the lane takes 2 h 0 min of detailed route and
  3 h 4 min of ECO with its final stage, and the top 3 h 14 min to global
  route, 1 h 50 min of it the tree (lane-21, top-20); the twelfth pass's
  machine was about twice as fast. The top's detailed route took 5 h 9 min
  to the flow's bound of 64 iterations (top-20, 38.0 GB at most on 12
  threads), and it cannot run beside the lane's ECO route (16 to 17 GB)
  in 47 GB. On the seventeenth pass's machine, from an empty build folder,
  the lane's final database and views and the top's global route took
  2 h 51 min (lane route 53 min, lane ECO 1 h 43 min; lane-22), and the
  top's route, ECO and final stage 3 h 2 min after it (detailed route
  2 h 25 min on 12 threads; top-21). A whole `make signoff` from a clean
  checkout has not been timed.
- Short-edge gaps (row `metal_gaps`; `make metal-gaps` on lane-22 and
  top-21, `runs/seventeenth_pass.rst`): 555 gaps under their limits in
  judged rules, none on M2 or M3. Lane-22's GDS has 19 M1.S.5 gaps (26 to
  30 nm against 31 nm, the router's M1 via pads beside library cells' M1)
  and 44 M4.S.3 gaps (line ends on adjacent tracks 1 to 28 nm apart along
  them against 40 nm: 42 at the lane grid's off-track M4 via pads, 2 at
  the lane's east edge at (142.764, 69.732) and (142.764, 69.780) um);
  top-21's adds, besides its four lanes', 30 M1.S.5, 206 M4.S.3 (mostly
  at the grid's M4 via pads) and 4 M5.S.3 (29 to 37 nm, ports' M5 beside
  via pads at the die's south and north edges). The router takes none of
  them as a violation. Rules that the flow's stock gcd breaks too are not
  judged: M1.S.2, M1.S.4, M1.S.6 and M3.S.2 (22,366, 27,135, 14,562 and
  30,445 markers in top-21), so a gap of those kinds between two signal
  wires would not fail the check.
- Top routing (row `lre_top:routing`): the top's detailed route (top-20,
  repeated exactly by top-21) ends with 3 violations at the flow's bound
  of 64 iterations (`runs/fourteenth_pass.rst`); it takes the lane's
  global-route reserves (40% on M2, 30% on M3). The three are M2 spacing
  where vias on the M3 track next to the west edge of staging memories 0
  and 1 reach within 13 nm of them. The top's ECO obstructs that track and
  the M2 along those edges while it routes, routes the two nets again,
  and the final stage takes the obstructions out; the three are gone. The
  ECO's route wires its nets with every other net held, since a
  whole-block route of the routed top took 55 min 40 s for its first
  iteration, in up to eight held passes; in top-21 the seventh leaves the
  router's check round the routed nets clean (`runs/seventeenth_pass.rst`).
  Sign-off's routing check last ran on top-20-eco4, whose four held passes
  left one M3 corner spacing at (151.407, 99.119) um, about 18.2 nm
  against M3.S.6's 20 nm; it has not run on top-21. The router's own check
  finds violations in wiring that no ECO touched (15 in a 25 x 15 um box
  of routed top-20, whose route ended with 3 in all), which only
  sign-off's routing check and deck judge.
- Top layout rules (row `lre_top:drc:rule/*`): the GDS of top-20-eco4
  breaks V7.AUX.1 (V7 inside M7 and M8), 14 markers along y = 171.09 um
  from x = 2.43 um at the die's west edge, in the 300 of 1,496 windows
  that sign-off's drc run drew (`runs/sixteenth_pass.rst`).
- Top timing after spreading (rows `lre_top:slack:*`, `top_setup_placed`):
  top-20 misses setup by 55.16 ps after global route (estimate, 19
  endpoints, the dispatch's lane-3 queue; top-19: -120.0 ps, top-17 at a
  density of 0.65: -35.04 ps) and hold by 3.71 ps. Its tree took 1,383
  hold buffers, top-19's 3,263. At placement top-10 misses setup by
  27.7 ps at SS, from `dram_arready` into the page port's read address
  registers.
- Clock trees (rows `lre_top:clocks:port_skew*`, `lre_top:clocks:slew*`).
  Each clock-gate domain is delayed to a common latency at its entry pin,
  the lane's clock pin has a buffer of its own, and the lane's ECO splits
  clock leaves with slow or late edges (lane-21 passes clock slew and port
  skew). The top's tree is delayed until the lanes' pins can be driven
  331 ps early, so its registers see the clock at about 600 ps at SS; its
  tree's repair took 4,344 hold buffers (32,642 in top-10). At sign-off
  (top-20-eco4) 512 of 2,854 top port registers are more than 50 ps from
  the mean clock arrival (worst 63.1 ps) and 69 of 26,396 clock pins are
  over 60 ps of slew at TT (worst 115.1 ps).
- Top ECO (rows `lre_top:slack:*`, `lre_top:electrical:slew*`): its repair
  may take SLVT cells and moves a late-enabled clock gate's clock up to
  60 ps later where its registers leave room. On top-20 it moved 33 clock
  gates' clocks by up to 59.8 ps (the dispatch's lane-3 queue banks); that
  repair's whole-block route was stopped, and the held-net route has not
  yet run on a repair of that size (see Top ECO timing). No ECO round
  repairs slew yet: 157 pins are over the 0.32 ns limit at SS in
  top-20-eco4.
- Static IR (row `ir_maps_top`): the top's grid was rebuilt from the
  workload's current. Sign-off's `ir` check passes on the routed lane
  (lane-21: 0.44% VDD, limit 0.5%) and its figures meet the limit on the
  final top (top-20-eco4: 1.70% VDD, 1.86% VSS, limit 1.9%, with the bumps
  as the only feed points). The project's own IR map of the routed top
  last ran on top-9 (6.825% VSS against 2.375%); the placed top-10 reads
  1.514% (VDD) on the rebuilt grid.
- Flat timing (row `flat_timing`): the flat timing of top-9 with four
  lane-8 lanes fails in all four runs (func setup -302.3 ps at SS, hold
  -57.0 ps at FF); it has not run on the final top.
- Top ECO timing (rows `lre_top:slack:setup*`, `lre_top:slack:hold*`,
  `lre_top:slack:output_setup*`): the first final top misses setup by
  69.7 ps and hold by 24.2 ps in func mode and 85.1 ps in shift mode, and
  output setup by 21.7 ps, at sign-off (top-20-eco4), as the ECO's
  extraction of routed top-20 read before it (-70.09 / -23.73 ps). The
  ECO's timing repair took these to -1.52 and -6.32 ps estimated (4,125
  cells, 8,140 nets, run top-20-eco2), but its whole-block route was
  stopped before it ended, so the top's one ECO round makes the change
  alone (`LRE_ECO_REPAIR_FROM=2`). A second round with the repair, routed
  with the other nets held, is next.
- Known gaps of the bench: an RW1C clear raced by a core reset is checked
  for its window only, because the reset clears both RW1C counters before
  any access can read them. A raced `CTRL.FLUSH` write is seen at the ingest
  port only where `rst_n` falls more than three `clk` cycles after the
  window boundary, since for any earlier fall, those that end with
  `apb_pslverr` included, the reset closes ingest first
  (`runs/apb_aresetn_race.rst`). Whether a write abandoned by `presetn`
  takes effect is left open by the interface and not checked.
- Size (row `instances_total`): the top is far above the requirements'
  estimate of about 18,000 cells of its own. The front end's lane queues,
  parser and chunk cut need their cells for the throughput bound, so the
  top is planned at its synthesized 86,078 cells and the block at
  190,990, against about 122,000 estimated (*Aegir-LRE specification*,
  Size).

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
| `make metal-gaps` | (part of `make checks`) short-edge gaps on every metal of both final GDS files, over the whole die: tip to side, tip to tip and corner to corner, from the kit's design rule manual |
