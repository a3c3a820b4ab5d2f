# Lane top of the 56 GBd grade with its twelve hardened tiles
include = ["signoff/dfe_lane_g56.limits.toml", "signoff/dfe_lane.common.toml", "signoff/dfe_lane_g56.timing.toml"]
design = "designs/dfe_lane_g56.json"

[vars]
tile = "build/dfe_tile_g56"

[files]
synth = "build/dfe_lane_g56/synth/dfe_lane.v"
def = "build/dfe_lane_g56/final.def"
gds = "build/dfe_lane_g56/final.gds"
