include = ["signoff/due_top.limits.toml", "signoff/due_top.crossings.toml", "signoff/due_top.sources.toml", "signoff/due_lane.coverage.toml", "signoff/due_top.coverage.toml"]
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

# Scan inputs are held static and scan outputs unread in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "due_lane"
lef = "build/lane/abstract/due_lane.lef"
gds = "build/lane/final/due_lane.gds"
lib = { slow = "build/lane/abstract/due_lane_SS.lib", typical = "build/lane/abstract/due_lane_TT.lib", fast = "build/lane/abstract/due_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its chains 4 and 5 and their lockup latches are put in after the floorplan, and the lanes' chains are joined through their hardened views"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch and at the end of each chain"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the host interface takes word addresses and writes whole words, so the byte-address bits and the byte strobes are ignored, as the interface's port table says"
