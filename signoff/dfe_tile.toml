# Tile of the lane
include = ["signoff/dfe_tile.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile.timing.toml"]
design = "designs/dfe_tile.json"

[files]
synth = "build/synth_tile/dfe_tile.v"
def = "build/dfe_tile/final.def"
gds = "build/dfe_tile/final.gds"
