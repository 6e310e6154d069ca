# Aegir-LRE replay engine

Aegir-LRE is the parallel redo-log replay engine of one 400G port of a
storage-node accelerator. It takes the port's redo log as 64-byte AXI4-Stream
beats, cuts it into records and applies each record's delta to an 8 KB
database page held in one of four replay lanes. Pages are swapped between the
lanes and DRAM over one 256-bit AXI4 port, and a watermark output gives the
oldest LSN that is in flight. The block is built in ASAP7 for 1.0 GHz as a top
(`lre_top`) with four hardened lanes (`lre_lane`) and 56 SRAMs.

![lre_top routed, run top-9, with its remaining routing violations marked](doc/images/lre_top_final.png)

**Status: not signed off.** The lane is signed off on its own: run lane-18
(`runs/tenth_pass.rst`, flow of 91687a4, its ECO in three rounds) ended
SIGNOFF PASS (27 checks passed) in a whole `signoff run`, with setup +15.7 ps (func, SS,
`scan_out[0]`) and hold +2.2 ps (FF, `in_wcredit`); figures in
`runs/signoff.csv`. Its ECO stage took 3 h 58 min on the machine of
that pass (15 cores at 2.0 GHz), each round about an hour of detailed
routing however few nets it changes. From 69dddea each round's repair also
estimates the wires of the nets that it adds or changes; on lane-18's first
round that took the routed result from -59.42 / -17.25 ps to -2.91 / -0.78
ps (trial lane-18e), and no whole ECO stage has run with it yet. The
eleventh pass (`runs/eleventh_pass.rst`) rebuilt both levels on a new
machine: lane-19 repeats lane-17 through its detailed route (0
violations), and top-17 repeats top-16 through global route (-35.04 ps
setup, hold met, estimates) and is the first top on the corrected outline
to enter a detailed route that runs without an iteration bound; that
route had not ended when the pass's figures were taken, and the top has no
ECO, final database or sign-off on the corrected outline. The lane's views
now carry an earliest clock-to-output arc for every output (ae31137), so
that hold at the top is timed on the lane's earliest paths. A held-net ECO
route is in the flow as a trial option, set at neither level. Figures below name their run. Every miss found is listed in
`signoff/pending` and below.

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
- Made in 65b1fa1: the lane-bus checks in `rtl/top/lre_dispatch_lane.sv`
  printed 60 assertion errors while the front-end reset was still unknown
  in the four-state run (`runs/fourstate.rst`). They now wait for a known
  reset, and a four-state run fails on any assertion error. The checks are
  not synthesized, so no netlist changes.

## Targets

Figures name the run that made them (records in `runs/`). Sign-off figures
are from the whole `signoff run` of runs lane-18 and top-9 unless a row
names another, with extracted parasitics and 5% OCV.

| target (customer's requirements) | bound | measured | run |
|---|---|---|---|
| setup and hold, func and shift, SS and FF | met | lane: met, setup +15.7 ps (func, SS, `scan_out[0]`), hold +2.2 ps (FF, `in_wcredit`); lane-16: -26.9 / -0.27 ps. Top: setup -301.7 ps (func, SS, crossing-bus input), hold -57.0 ps (FF, a scan input), shift setup -3.44 ns (`scan_en` to the pclk chain). Flat: func -302.3 / -57.0 ps (lane-8, top-9) | lane-18, lane-16, top-9 |
| SLVT share of instances | at most 28% | 0% of 253,087 (LVT and RVT only) | `make slvt-share`, lane-8, top-9 |
| static IR per rail at 1.25 x peak | at most 3% (0.625% lane, 2.375% top) | lane routed 0.544% (VDD; VSS 0.422%, lane-16, logic 14.59 mW from the workload's activity and 16.4 mW of macros from the requirements' figures, an estimate); top placed 1.514% on the new grid (estimated power). Sign-off's own drop at peak: lane 0.44% (VDD, limit 0.5%, lane-18) | `make ir-map-lane`, lane-16; `make ir-maps`, top-10; sign-off lane-18 |
| page-table check in one cycle | one cycle, no exception | RTL assertion in every bench run; +368.3 ps on the routed lane, no exception on the path | bench, `make table-path`, lane-8 |
| watermark after an apply | at most 8 cycles | 6 cycles (lane 2, spine 4), RTL assertions in every bench run | bench, `make watermark-latency`, lane-8, top-9 |
| MBIST on 56 SRAMs and a TAP | passes on final netlist | `+test=mbist` passes on the RTL and in every gate-level run, synthesized and final, of both levels (22 of 22 each) | bench, lane-8, top-9 |
| applied beats per 1,000 cycles (hotpage) | at least 1,900 | 1,928 | bench |
| cycles per 8 KB page transfer | at most 256 | 256 | bench |
| lane utilization at RTL freeze | 54% | 54.03% at placement on the derived outline (56.09% on the first one) | lane-10 (lane-8) |
| placed instances | about 122,000 estimated (lane about 26,000, top about 18,000 of its own); 190,990 planned from the frozen RTL's synthesis (4 x 26,228 + 86,078) | 4 x 35,361 + 111,643 = 253,087 routed, fill and taps left out | lane-8, top-9 |
| top cells of its own | about 18,000 estimated, 86,078 planned; the specification's limit is 90,000, and the size check allows 1.5 times it | 78,425 counted by the size check at sign-off (synthesized netlist, buffers and ties aside) | top-9 |

"bench" is `signoff run --only lock,design,bench,coverage,mutants` at both
levels on the RTL of 8929d9b, as CI runs it: all eleven runs pass, coverage
is 100% of lines and branches in the lane and 99.49% of lines and 99.37% of
branches at the top (`runs/coverage.rst`), and the mutant check passes at
both levels (lane 27 of 30 and 18 of 20 in control logic, top 27 of 30 and
17 of 20). The mutants that survive are listed with the reason in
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

- Time: lane-18's ECO stage took 3 h 58 min (three rounds of about an
  hour each, and a 29-minute retry after DRT-1231 in the first). On the
  machine of the eleventh pass the lane's detailed route took 1 h 47 min
  and the top's first routing iteration 57 minutes (73,874 violations,
  32.1 GB on 12 threads), so `make signoff` does not fit in seven hours
  here (the second iteration took 78 minutes, 16,359 violations, 37.2
  GB). The router builds and checks every window of the die in its first
  iteration, whatever the number of changed nets (`runs/tenth_pass.rst`).
- Top routing: top-17 is in detailed routing with no iteration bound
  (`runs/eleventh_pass.rst`); top-15's route had 70,245, 16,057, 14,255
  and 1,325 violations after its first four iterations when its machine
  was shut down. No top route has converged yet, so the top has no ECO,
  final database or sign-off on the corrected outline.
- Clock trees. Each clock-gate domain is delayed to a common latency at its
  entry pin, the lane's clock pin has a buffer of its own, and the lane's
  ECO splits clock leaves with slow or late edges (lane-15 passes clock
  slew and port skew). The top's tree is delayed until the lanes' pins can
  be driven 331 ps early, so its registers see the clock at about 600 ps at
  SS; its tree's repair took 4,344 hold buffers (32,642 in top-10).
- Top timing: setup -31.45 ps and hold -3.75 ps after top-15's global route
  (estimates), the worst setup from the DRAM port's inputs into the enable
  of the page port's write clock gate. The top's ECO may take SLVT cells
  and moves a late-enabled clock gate's clock up to 60 ps later where its
  registers leave room; neither has run on the top yet.
- Static IR: the top's grid was rebuilt from the workload's current, and the
  project's map of the placed top-10 reads 1.514% against 2.375% at 1.25
  times its power, which is an estimate below sign-off's measured power.
  Sign-off's `ir` check passes on the routed lane (lane-18: 0.44% VDD,
  0.37% VSS, limit 0.5%) and is still to come on the routed top.
- Lane views against the routed lane (`make lane-liberty`): with an
  earliest clock-to-output arc beside the latest for every output
  (ae31137), views written from lane-19's route differ from it by more
  than 10 ps on 2 figures at each corner, `disp_qcredit` and
  `disp_wcredit` at their earliest (11.8, 16.6 and 14.4 ps at SS, FF and
  TT), whose buffers drive a long wire inside the lane. Lane-18's views,
  with the latest arc only, failed on 449, 329 and 438 figures (24.7 ps).
  The check has not run on final views of lane-19.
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
| `make sim TEST=workload` | one bench run in Verilator (`make sim-all` for all eleven) |
| `make model` | both protocol models (outside CI, about a minute) |
| `make lane-place`, `make top-place` | the flow of a level through placement |
| `make lane-final`, `make top-final` | the flow of a level through clock tree, routing, fill and GDS (`-cts`, `-groute`, `-route` stop earlier) |
| `make top-congestion` | global route of the placed top, with its congestion map |
| `make signoff` | both levels to GDS, the whole `signoff run` of each, then the project's own checks, with a table of results |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and IR maps of both levels under `build/handoff` |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make checks` | the project's own checks on the final netlists and databases |
