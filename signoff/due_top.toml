include = "signoff/due_top.limits.toml"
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
