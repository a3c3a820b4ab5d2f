# Lane top with its twelve hardened tiles, release 1.1
include = ["signoff/dfe_lane.limits.toml", "signoff/dfe_lane.common.toml", "signoff/dfe_lane.timing.toml"]
design = "design.json"

[vars]
tile = "build/dfe_tile"

[files]
synth = "build/dfe_lane/synth/dfe_lane.v"
def = "build/dfe_lane/final.def"
gds = "build/dfe_lane/final.gds"
