include = "signoff/due_lane.limits.toml"
design = "designs/due_lane.json"
patience = 2

[files]
synth = "build/lane/synth/due_lane.v"
def = "build/lane/final/due_lane.def"
gds = "build/lane/final/due_lane.gds"
