include = "signoff/lre_top.limits.toml"
design = "design.json"
patience = 4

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
lef = "build/flow/lre_lane/views/lre_lane.lef"
gds = "build/flow/lre_lane/results/asap7/lre_lane/base/6_final.gds"
lib = { slow = "build/flow/lre_lane/views/lre_lane_slow.lib", fast = "build/flow/lre_lane/views/lre_lane_fast.lib" }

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
