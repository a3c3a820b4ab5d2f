# Tile of the lane
include = "signoff/dfe_tile.limits.toml"
design = "designs/dfe_tile.json"

[files]
synth = "build/synth_tile/dfe_tile.v"
def = "build/dfe_tile/final.def"
gds = "build/dfe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement; in the RTL scan_out is 0"

# The SRAM sits in the top, which the tile's bench runs around it
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
