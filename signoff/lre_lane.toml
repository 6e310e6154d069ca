include = "signoff/lre_lane.limits.toml"
design = "designs/lre_lane.json"

[files]
synth = "build/flow/lre_lane/results/asap7/lre_lane/base/1_2_yosys.v"
odb = "build/flow/lre_lane/results/asap7/lre_lane/base/6_final.odb"
gds = "build/flow/lre_lane/results/asap7/lre_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/lre_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lre_lane/shift.sdc"]

# PORTS
# Every lane port meets a register on both sides. The spine's flip-flop and the
# wire to the lane edge take up to 550 ps of the 1 ns cycle, so the lane keeps
# 450 ps on each side for its own input and output registers.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# MACROS
# The staging macro belongs to the top, whose RTL the lane's bench builds around it.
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

# TEST
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is part of the lane's interface for its scan ports, but the lane's resets come from the top, which bypasses the synchronizers in test, so nothing inside the lane reads it"
