# due_top after the release 1.2 ECO: a per-lane verdict counter clear on release 1.1's routed top
include = ["signoff/due_top.limits.toml", "signoff/due_top.crossings.toml", "signoff/due_top.sources.toml", "signoff/due_lane.coverage.toml", "signoff/due_top.coverage.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/due_top.v"
def = "build/eco/final/due_top.def"
gds = "build/eco/final/due_top.gds"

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

[frozen]
start = "build/top/final/due_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 adds a per-lane verdict counter clear to release 1.1's routed top; only the cells below leave or join the kept classes"
except = [
# Gates of the old cones of the eleven registers that the patch gives a new next
# state, which nothing else reads and the edit sweeps (placement)
  "_36605_", "_36630_", "_36754_", "_36755_", "_37471_", "_37472_", "_37473_", "_37474_",
  "_37475_", "_37476_", "_37477_", "_37478_", "_37479_", "_37481_", "_37484_", "_37488_",
  "_37491_", "_37492_", "_37493_", "_37494_", "_37495_", "_37496_", "_37497_", "_37498_",
  "_37499_", "_37500_", "_37501_", "_37502_", "_37503_", "_37504_", "_37505_", "_37506_",
  "_37507_", "_37508_", "load_slew13925", "rebuffer4962", "rebuffer783",
# Clock buffers left without a load when the chain re-ordering at the tree stage
# moved their only load, a lockup latch, which the edit removes (placement)
  "clkbuf_leaf_0__11474_", "clkbuf_leaf_0__11478_", "clkbuf_leaf_0__11480_",
  "clkbuf_leaf_0__11484_", "clkbuf_leaf_11_net8836", "clkbuf_leaf_1__11476_",
  "clkbuf_leaf_2__11863_", "clkbuf_leaf_35_clock_tap_top_net", "clkbuf_leaf_36__11469_",
  "clkbuf_leaf_3__11472_", "clkbuf_leaf_49_clock_tap_top_net", "clkbuf_leaf_59__11470_",
  "clkbuf_leaf_5__11482_",
# The pulse register of LANE_COUNTER_CLEAR and its local clock gate, which join
# the root branch of core_clk beside the register file's other registers (clock_tree)
  "eco_clockgate$_51", "u_registers.lane_counter_clear[0]$_DFFE_PP_",
  "u_registers.lane_counter_clear[1]$_DFFE_PP_", "u_registers.lane_counter_clear[2]$_DFFE_PP_",
  "u_registers.lane_counter_clear[3]$_DFFE_PP_", "u_registers.lane_counter_clear[4]$_DFFE_PP_",
  "u_registers.lane_counter_clear[5]$_DFFE_PP_", "u_registers.lane_counter_clear[6]$_DFFE_PP_",
  "u_registers.lane_counter_clear[7]$_DFFE_PP_",
]

# Targets of the ECO, from the derivation in the record Release 1.2 ECO,
# section Derivation of the targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 168

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 772
