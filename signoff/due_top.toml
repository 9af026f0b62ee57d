include = ["signoff/due_top.limits.toml", "signoff/due_top.crossings.toml", "signoff/due_lane.coverage.toml", "signoff/due_top.coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/due_top.v"
def = "build/top/final/due_top.def"
gds = "build/top/final/due_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/due_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/due_top.shift.sdc"]

# Every other port is held by the tester against scan_clk in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan inputs are held static in functional mode; scan outputs keep the
# lanes' hop budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.25]

[[macro]]
name = "due_lane"
lef = "build/lane/abstract/due_lane.lef"
gds = "build/lane/final/due_lane.gds"
lib = { slow = "build/lane/abstract/due_lane_SS.lib", typical = "build/lane/abstract/due_lane_TT.lib", fast = "build/lane/abstract/due_lane_FF.lib" }
