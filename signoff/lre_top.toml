include = ["signoff/lre_top.limits.toml", "signoff/lre_top.sources.toml"]
design = "design.json"
patience = 4

# The lane's views: sign-off reads those of the routed lane, and CI's early
# run, which has only the placed lane, reads those (-D lane_views=views).
[vars]
lane_views = "final_views"

[files]
synth = "build/flow/lre_top/results/asap7/lre_top/base/1_2_yosys.v"
odb = "build/flow/lre_top/results/asap7/lre_top/base/6_final.odb"
gds = "build/flow/lre_top/results/asap7/lre_top/base/6_final.gds"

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
model = ["sim/sram_model.v", "sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/sram_model.v", "sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/sram_model.v", "sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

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
