include = ["signoff/lre_top.limits.toml", "signoff/lre_top.sources.toml"]
design = "design.json"
patience = 4

# The lane's views: sign-off reads those of the routed lane, and CI's early
# run, which has only the placed lane, reads those (-D lane_views=views).
# top_database names the top's database: sign-off reads the final one. A run
# of the logic groups (gatesim, structure, crossings) on a top that is not yet
# routed reads an earlier stage's (-D top_database=5_1_grt) and is a partial
# run, never a sign-off.
[vars]
lane_views = "final_views"
top_database = "6_final"

# The top's layout is routed top-20 with the ECO's change of the memory-test
# result (eco/lre_top_rtl.patch), so the synthesized netlist that the final
# one is compared with is that of the RTL as it stands (make top-resynth).
[files]
synth = "build/flow/lre_top/results/asap7/lre_top/mended/1_2_yosys.v"
odb = "build/flow/lre_top/results/asap7/lre_top/base/$top_database.odb"
gds = "build/flow/lre_top/results/asap7/lre_top/base/6_final.gds"

# ECO
# The ECO repairs timing and makes the RTL change on the routed top, whose
# ports, pins and outline it keeps.
[frozen]
start = "build/flow/lre_top/results/asap7/lre_top/base/5_3_fillcell.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's ECO resizes, buffers and adds the memory-test result gates inside routed top-20, and leaves its ports, their pins and the die as they are"

# MODES
[[mode]]
name = "func"
sdc = ["flow/lre_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lre_top/shift.sdc"]

# PORTS
# The locked budgets name the functional interfaces in func mode. Shift mode
# keeps the same budgets. Scan pins leave most of the cycle to the route from
# the west edge to the far lanes, and JTAG pins take a fifth of the tck period.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "log_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "xbus_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "xbus_out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "wmark_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.00]
output_ns = [0.0, 5.00]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/sram_fault.v", "sim/sram_model.v", "sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_fault.v", "sim/sram_model.v", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/sram_fault.v", "sim/sram_model.v", "sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/sram_fault.v", "sim/fakeregfile_128x64.v"]

[[macro]]
name = "lre_lane"
lef = "build/flow/lre_lane/$lane_views/lre_lane.lef"
gds = "build/flow/lre_lane/results/asap7/lre_lane/base/6_final.gds"
lib = { slow = "build/flow/lre_lane/$lane_views/lre_lane_slow.lib", typical = "build/flow/lre_lane/$lane_views/lre_lane_typical.lib", fast = "build/flow/lre_lane/$lane_views/lre_lane_fast.lib" }

# TEST
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "dram_aresetn", "presetn"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "dram_aresetn", "presetn"]
modes = ["shift"]
reason = "in test mode each reset synchronizer is bypassed by its mux (lre_reset_sync), so the pin drives its registers directly and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge", "u_tap.mbist_request", "u_mbist_ctrl.tap_acknowledge", "u_mbist_ctrl.result_done"]
reason = "four-phase handshake levels between pclk and clk (APB bridge) and between tck and clk (memory-test request), each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response_error"]
reason = "the access's error bit changes only at the clk edge that raises acknowledge and is held until the next access; it passes its own two-flop synchronizer, and the bridge takes it one pclk edge after its acknowledge synchronizer has seen acknowledge, so both have settled"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_wdata"]
reason = "held while request is high; the register file reads them only once its synchronizer has seen request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata"]
reason = "held while acknowledge is high; the bridge takes it into prdata only after its synchronizer has seen acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.result_fail", "u_mbist_ctrl.result_macros"]
reason = "held while result_done is high; the TAP captures them into MBIST_STATUS only once its synchronizer has seen result_done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset clears the TAP controller asynchronously, as the standard requires; the TAP is the only logic on an asynchronous reset and is kept off the scan chains"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dram_araddr[0]", "dram_araddr[1]", "dram_araddr[2]", "dram_araddr[3]", "dram_araddr[4]", "dram_araddr[5]", "dram_araddr[6]", "dram_araddr[7]", "dram_araddr[8]", "dram_araddr[9]", "dram_araddr[10]", "dram_araddr[11]", "dram_awaddr[0]", "dram_awaddr[1]", "dram_awaddr[2]", "dram_awaddr[3]", "dram_awaddr[4]", "dram_awaddr[5]", "dram_awaddr[6]", "dram_awaddr[7]", "dram_awaddr[8]", "dram_awaddr[9]", "dram_awaddr[10]", "dram_awaddr[11]"]
reason = "every burst starts on a 4 KB boundary (a page is two bursts of 4 KB, and its LSN is written at byte 0), so the low 12 address bits are always zero"

[[allow]]
what = "constant_output"
names = ["dram_arburst[0]", "dram_arburst[1]", "dram_awburst[0]", "dram_awburst[1]", "dram_arsize[0]", "dram_arsize[1]", "dram_arsize[2]", "dram_awsize[0]", "dram_awsize[1]", "dram_awsize[2]"]
reason = "every burst is INCR with 32-byte beats"

[[allow]]
what = "constant_output"
names = ["dram_arlen[0]", "dram_arlen[1]", "dram_arlen[2]", "dram_arlen[3]", "dram_arlen[4]", "dram_arlen[5]", "dram_arlen[6]", "dram_arlen[7]", "dram_awlen[7]"]
reason = "every read burst is 128 beats (arlen 127), and a write burst is 128 beats or the one-beat LSN write (awlen 127 or 0), so awlen[7] is always zero"

[[allow]]
what = "constant_output"
names = ["dram_arid[2]", "dram_arid[3]", "dram_awid[2]", "dram_awid[3]"]
reason = "the transaction ID is the lane number, two bits of the four-bit AXI ID"

[[allow]]
what = "unread_input"
names = ["dram_rid[2]", "dram_rid[3]", "dram_bid[2]", "dram_bid[3]"]
reason = "responses carry the ID of their request, whose upper two bits are always zero"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a request when psel rises and raises pready no earlier than two pclk cycles later, in the access phase of a compliant manager; only in the two pclk edges after presetn falls, before the synchronized reset holds, can it raise pready with psel low, while the manager is in reset and ignores it; penable is read only by the assertion that checks this"
