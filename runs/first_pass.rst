First pass to GDS (lane-7, top-8)
=================================

Runs lane-7 and top-8 take both levels from synthesis to GDS, after the
changes that the records of lane-6 and top-7 called for
(*Clock trees and routing* and *Top layout* in this folder). Figures are
from the flow's own reports; the sign-off figures are in ``signoff.csv``.

Changes
-------

- RTL (commit 8929d9b): the lane's memory-test compare registers each
  byte's mismatch and ORs the bytes of a macro one cycle later. Lane-6 missed
  setup by 166.5 ps there after global route (SRAM read data through a
  64-bit compare and the OR tree into ``fail``). ``bist_done`` now rises
  2,566 cycles after ``bist_start`` (2,565 before), measured in a short
  Icarus run of the unit alone. All eleven bench runs pass.
- SRAM clock copies (``flow/common/cts_post.tcl``): the copy of a tree
  buffer now stands beside that buffer, not at the SRAM pin, so that its
  input wire is as short as the buffer's own and only the output wire runs
  to the pin, which is the wire that the choice of buffer counts.
- Lane: repair after global route is on again.
- Top: hold margin 6 ps (12 before), no repair after global route (in top-7
  it spent over an hour on endpoints inside the margin), and, in the flow's
  constraints only, ``scan_en`` gets ten core cycles to the pclk chain as it
  has to ``core_clk`` (top-7 read it as a 1 ns crossing, -369.1 ps).
- Detailed routing is bounded at 64 iterations in the lane and 10 at the
  top, and the top has two rounds of antenna repair after it, so that its
  first GDS comes within the day. The top runs on 8 threads, the lane on 6.

Lane-7
------

============================================ ==============
figure                                       lane-7
============================================ ==============
hold buffers from the tree's repair          5,906
slack after the tree, setup / hold (ps)      +16.95 / +5.70
global route                                 no overflow, 17 extra rounds, 6:52
usage M2 / M3 / M4 / M5 / M6                 35 / 49 / 33 / 29 / 26%
setup at global route before repair (ps)     -194.3 (record-queue write data)
setup after repair (ps)                      +2.6
hold before repair (ps)                      -59.4, 578 endpoints
hold after repair (ps)                       +6.0, 893 buffers
============================================ ==============

With the copies beside their buffers, the record queue's write data, which
missed hold by 337.7 ps in lane-6, met it after repair; the worst hold
endpoints before repair were scan inputs and page-buffer write data.
