# Lane top with its twelve hardened tiles
include = "signoff/dfe_lane.limits.toml"
design = "design.json"

[files]
synth = "build/dfe_lane/synth/dfe_lane.v"
def = "build/dfe_lane/final.def"
gds = "build/dfe_lane/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dfe_tile"
lef = "build/dfe_tile/abstract/dfe_tile.lef"
gds = "build/dfe_tile/final.gds"
lib = { slow = "build/dfe_tile/abstract/dfe_tile_ss.lib", typical = "build/dfe_tile/abstract/dfe_tile_tt.lib", fast = "build/dfe_tile/abstract/dfe_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after placement; in the RTL scan_out is 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, released through two-flop synchronizers in their own domains"
