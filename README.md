# Aegir-LRE replay engine

Aegir-LRE is the parallel redo-log replay engine of one 400G port of a
storage-node accelerator. It takes the port's redo log as 64-byte AXI4-Stream
beats, cuts it into records and applies each record's delta to an 8 KB
database page held in one of four replay lanes. Pages are swapped between the
lanes and DRAM over one 256-bit AXI4 port, and a watermark output gives the
oldest LSN that is in flight. The block is built in ASAP7 for 1.0 GHz as a top
(`lre_top`) with four hardened lanes (`lre_lane`) and 56 SRAMs.

![lre_top placed, run top-5](doc/images/lre_top_place.png)

![lre_lane routed, run lane-7, with its remaining routing violations marked](doc/images/lre_lane_final.png)

**Status: not signed off.** The lane has reached its GDS (run lane-7) with
detailed routing bounded to three iterations, which left 3,480 routing
violations, and its first whole `signoff run` has been made
(`runs/signoff.csv`). The top's detailed route was stopped in its first
iteration (run top-8), so the top has no GDS and no whole `signoff run` yet.
The open items are listed in `signoff/pending` and below.

## RTL freeze

The RTL was frozen at commit 1d7f42f. Runs lane-4 to lane-6, top-6 and top-7
are of that RTL. The lane outline is 139.968 x 156.06 um, its utilization at
placement 55.81% (cells, taps and macros over the core, run lane-6, by `make
lane-utilization CHECK_STAGE=3_place`), and the die 406.944 x 326.16 um
(132,729 um2). Later RTL changes need a reason from a report, a review or a
failing test. These are made or known, each with its report:

- Made in 8929d9b: the lane's memory-test compare (`u_bist/fail`) took the
  SRAM read data through a 64-bit compare and an OR tree in one cycle, and
  missed setup by 166.5 ps after global route (run lane-6,
  `runs/clock_tree.rst`). Each byte's mismatch is now registered, and
  `bist_done` rises one cycle later (`runs/first_pass.rst`). Runs lane-7 and
  top-8 are of this RTL, at which the placed lane's utilization is 56.07%;
  the outline and the die are unchanged.
- Known: the dispatch path from the record check's header to each lane
  queue's bank counter is 18 to 20 gate levels and misses setup by 58.3 ps
  at the top's placement (run top-6, `runs/top_layout.rst`).
- Known: immediate assertions in `rtl/top/lre_dispatch_lane.sv` print errors
  while the front-end reset is still unknown in a four-state simulation
  (`runs/fourstate.rst`). No output is affected.

## Targets

Figures name the run that made them (records in `runs/`). "Placement" timing
is at the slow corner with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, with ideal clocks. "Global route" timing has the built tree and
global-route parasitics.

| target (customer's requirements) | bound | measured | run |
|---|---|---|---|
| setup and hold, func and shift, SS and FF | met | lane at sign-off: setup -40.1 ps (func, SS, reset to a clock gate's enable), hold -6.0 ps (FF, an input port). Top not at sign-off: after its tree setup -29.8 ps, hold -82.3 ps | lane-7, top-8 |
| SLVT share of instances | at most 28% | 0% (LVT and RVT only): final lane, top after global route | `make slvt-share`, lane-7, top-8 |
| static IR per rail at 1.25 x peak | at most 3% (0.625% lane, 2.375% top) | lane routed 0.898% (VSS); top placed 4.75% (one feed point a bump) | `make ir-maps`, lane-7, top-6 |
| page-table check in one cycle | one cycle, no exception | RTL assertion in every bench run; +370.6 ps on the routed lane with its own extraction, no exception on the path | bench, `make table-path`, lane-7 |
| watermark after an apply | at most 8 cycles | 6 cycles (lane 2, spine 4), RTL assertions in every bench run | bench, `make watermark-latency` |
| MBIST on 56 SRAMs and a TAP | passes on final netlist | `+test=mbist` passes on the RTL; on the lane's netlists every gate-level run stops in its first cycles on top assertions armed before reset (`runs/first_pass.rst`); the top has no final netlist | bench, lane-7 |
| applied beats per 1,000 cycles (hotpage) | at least 1,900 | 1,928 | bench |
| cycles per 8 KB page transfer | at most 256 | 256 | bench |
| lane utilization at RTL freeze | 54% | 56.07% at placement (61.13% routed) | lane-7 |
| placed instances | about 122,000 | 4 x 30,420 + 95,380 = 217,060 at placement, before the trees and hold repair; the routed lane holds 41,909 without fill | lane-3, top-5, lane-7 |
| top cells of its own | 54,000 at synthesis (1.5 x the 36,000 ceiling) | 86,086 | top-5 |

"bench" is `signoff run --only lock,design,bench,coverage,mutants` at both
levels on the RTL of 8929d9b, as CI runs it: all eleven runs pass, coverage is 100% of
lines and branches in the lane and 99.49% of lines and 99.37% of branches at
the top (`runs/coverage.rst`), and the mutant check passes at both levels
(lane 27 of 30 and 18 of 20 in control logic, top 27 of 30 and 17 of 20). The
mutants that survive are listed with the reason in `runs/coverage.rst` and
`runs/bench_and_mutants.rst`. `make model` passes both protocol models.

The project's own checks ran on the placed and clock-tree databases of both
levels and on the lane's final database (run lane-7): the scan shift through
all 8 lane chains (placed and final) and all 40 top chains (placed)
(`runs/scan_shift.rst`), the four-state reset simulation on RTL, synthesized,
placed and clock-tree netlists and the lane's final netlist
(`runs/fourstate.rst`), and SLVT share, utilization, page-table path,
watermark latency and IR maps (`runs/own_checks.rst`). Each is seen to fail
on its bad input (`make scan-shift-bad fourstate-bad checks-bad
flat-timing-bad`). Flat timing of the top with four lanes (`make
flat-timing`) needs both final netlists and has not run.

## What is open

- The top's detailed route, GDS, final views and first whole `signoff run`,
  flat timing, the own checks on its final netlist and `make handoff`. Its
  first detailed-route iteration reached 80% in 95 minutes on 8 threads with
  41,913 violations and was stopped (run top-8).
- The lane's sign-off misses (run lane-7, `signoff/pending`): 3,480 routing
  violations left by the bounded detailed route, with their DRC, LVS shorts
  and routing items; setup -40.1 ps and hold -6.0 ps; input slew and scan
  port buffers; clock slew at 9 pins; IR 0.77 to 0.80% against 0.5%; and
  gate-level runs that stop on assertions armed before the first reset.
- Hold at the top's tree: 24,483 buffers and -82.3 ps left (run top-8). The
  causes found are scan hops between clock-gate branches, delay buffers
  with hierarchical names left in the tree, and SRAM and lane clock copies
  far from their pins (`runs/first_pass.rst`).
- Timing: the top's dispatch path (-58.3 ps at placement, run top-6); in
  shift mode, `scan_en` into the `pclk` chain is bounded as a crossing of
  1 ns from a 3 ns tester budget.
- The top is far above its planned size. The front end's lane queues, parser
  and chunk cut need about 59,000 cells for the throughput bound, against a
  planned 18,000 for the whole top (`doc/spec.rst`, Size). The routed lane
  holds 12,667 repair and hold buffers (run lane-7), mostly on scan hops.
- Static IR at the top: 4.75% at 1.25 times peak on the placed top, against
  2.375%. The M8 and M9 straps (1.6 um at 25 um) are too thin for the bump
  currents.
- Lane utilization 56.07% at placement against 54% +- 2 (run lane-7).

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
| `make sim TEST=workload` | one bench run in Verilator (`make sim-all` for all eleven) |
| `make model` | both protocol models (outside CI, about a minute) |
| `make lane-place`, `make top-place` | the flow of a level through placement |
| `make lane-final`, `make top-final` | the flow of a level through clock tree, routing, fill and GDS (`-cts`, `-groute`, `-route` stop earlier) |
| `make top-congestion` | global route of the placed top, with its congestion map |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks, with a table of results |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels under `build/handoff` |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make checks` | the project's own checks on the final netlists and databases |
