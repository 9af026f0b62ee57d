include = ["signoff/due_lane.limits.toml", "signoff/due_lane.crossings.toml", "signoff/due_lane.coverage.toml"]
design = "designs/due_lane.json"
patience = 2

[files]
synth = "build/lane/synth/due_lane.v"
def = "build/lane/final/due_lane.def"
gds = "build/lane/final/due_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/due_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/due_lane.shift.sdc"]

# Port budgets of the lane, from the top's strip hops and MAC ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "time_now*", "sched_*", "desc_*", "verdict_*", "cap_*", "lane_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rx_axis_*", "tx_axis_*"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Scan chains join the neighbouring lanes on core_clk in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are put in after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock and at the end of each chain"

[[allow]]
what = "unread_input"
names = ["sched_data[61]", "sched_data[62]"]
reason = "reserved bits of the schedule beats, always zero, kept so that both beats have the top's 64-bit width; bit 63 marks a marker"

# The testbench holds the block's SRAMs around the lane
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
