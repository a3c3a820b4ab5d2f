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

# Supply bumps on M9, in a staggered array centred on the die: rows 21 um
# apart, VDD and VSS in turn, bumps 42 um apart in a row and each row offset
# by 21 um from the one before, so the nearest bumps are 30 um apart. Each
# bump stands over the nearest M9 strap of its rail, with its 16 um pad
# inside the die, and feeds the strap at three points under the pad.
[power]
sources.VDD = [
    ["M9", 42.0, 4.5], ["M9", 42.0, 10.5], ["M9", 42.0, 16.5], ["M9", 84.0, 4.5], ["M9", 84.0, 10.5], ["M9", 84.0, 16.5],
    ["M9", 126.0, 4.5], ["M9", 126.0, 10.5], ["M9", 126.0, 16.5], ["M9", 168.0, 4.5], ["M9", 168.0, 10.5], ["M9", 168.0, 16.5],
    ["M9", 210.0, 4.5], ["M9", 210.0, 10.5], ["M9", 210.0, 16.5], ["M9", 252.0, 4.5], ["M9", 252.0, 10.5], ["M9", 252.0, 16.5],
    ["M9", 294.0, 4.5], ["M9", 294.0, 10.5], ["M9", 294.0, 16.5], ["M9", 336.0, 4.5], ["M9", 336.0, 10.5], ["M9", 336.0, 16.5],
    ["M9", 378.0, 4.5], ["M9", 378.0, 10.5], ["M9", 378.0, 16.5], ["M9", 420.0, 4.5], ["M9", 420.0, 10.5], ["M9", 420.0, 16.5],
    ["M9", 462.0, 4.5], ["M9", 462.0, 10.5], ["M9", 462.0, 16.5], ["M9", 42.0, 46.5], ["M9", 42.0, 52.5], ["M9", 42.0, 58.5],
    ["M9", 84.0, 46.5], ["M9", 84.0, 52.5], ["M9", 84.0, 58.5], ["M9", 126.0, 46.5], ["M9", 126.0, 52.5], ["M9", 126.0, 58.5],
    ["M9", 168.0, 46.5], ["M9", 168.0, 52.5], ["M9", 168.0, 58.5], ["M9", 210.0, 46.5], ["M9", 210.0, 52.5], ["M9", 210.0, 58.5],
    ["M9", 252.0, 46.5], ["M9", 252.0, 52.5], ["M9", 252.0, 58.5], ["M9", 294.0, 46.5], ["M9", 294.0, 52.5], ["M9", 294.0, 58.5],
    ["M9", 336.0, 46.5], ["M9", 336.0, 52.5], ["M9", 336.0, 58.5], ["M9", 378.0, 46.5], ["M9", 378.0, 52.5], ["M9", 378.0, 58.5],
    ["M9", 420.0, 46.5], ["M9", 420.0, 52.5], ["M9", 420.0, 58.5], ["M9", 462.0, 46.5], ["M9", 462.0, 52.5], ["M9", 462.0, 58.5],
    ["M9", 42.0, 88.5], ["M9", 42.0, 94.5], ["M9", 42.0, 100.5], ["M9", 84.0, 88.5], ["M9", 84.0, 94.5], ["M9", 84.0, 100.5],
    ["M9", 126.0, 88.5], ["M9", 126.0, 94.5], ["M9", 126.0, 100.5], ["M9", 168.0, 88.5], ["M9", 168.0, 94.5], ["M9", 168.0, 100.5],
    ["M9", 210.0, 88.5], ["M9", 210.0, 94.5], ["M9", 210.0, 100.5], ["M9", 252.0, 88.5], ["M9", 252.0, 94.5], ["M9", 252.0, 100.5],
    ["M9", 294.0, 88.5], ["M9", 294.0, 94.5], ["M9", 294.0, 100.5], ["M9", 336.0, 88.5], ["M9", 336.0, 94.5], ["M9", 336.0, 100.5],
    ["M9", 378.0, 88.5], ["M9", 378.0, 94.5], ["M9", 378.0, 100.5], ["M9", 420.0, 88.5], ["M9", 420.0, 94.5], ["M9", 420.0, 100.5],
    ["M9", 462.0, 88.5], ["M9", 462.0, 94.5], ["M9", 462.0, 100.5],
]
sources.VSS = [
    ["M9", 21.0, 25.5], ["M9", 21.0, 31.5], ["M9", 21.0, 37.5], ["M9", 63.0, 25.5], ["M9", 63.0, 31.5], ["M9", 63.0, 37.5],
    ["M9", 105.0, 25.5], ["M9", 105.0, 31.5], ["M9", 105.0, 37.5], ["M9", 147.0, 25.5], ["M9", 147.0, 31.5], ["M9", 147.0, 37.5],
    ["M9", 189.0, 25.5], ["M9", 189.0, 31.5], ["M9", 189.0, 37.5], ["M9", 231.0, 25.5], ["M9", 231.0, 31.5], ["M9", 231.0, 37.5],
    ["M9", 273.0, 25.5], ["M9", 273.0, 31.5], ["M9", 273.0, 37.5], ["M9", 315.0, 25.5], ["M9", 315.0, 31.5], ["M9", 315.0, 37.5],
    ["M9", 357.0, 25.5], ["M9", 357.0, 31.5], ["M9", 357.0, 37.5], ["M9", 399.0, 25.5], ["M9", 399.0, 31.5], ["M9", 399.0, 37.5],
    ["M9", 441.0, 25.5], ["M9", 441.0, 31.5], ["M9", 441.0, 37.5], ["M9", 483.0, 25.5], ["M9", 483.0, 31.5], ["M9", 483.0, 37.5],
    ["M9", 21.0, 67.5], ["M9", 21.0, 73.5], ["M9", 21.0, 79.5], ["M9", 63.0, 67.5], ["M9", 63.0, 73.5], ["M9", 63.0, 79.5],
    ["M9", 105.0, 67.5], ["M9", 105.0, 73.5], ["M9", 105.0, 79.5], ["M9", 147.0, 67.5], ["M9", 147.0, 73.5], ["M9", 147.0, 79.5],
    ["M9", 189.0, 67.5], ["M9", 189.0, 73.5], ["M9", 189.0, 79.5], ["M9", 231.0, 67.5], ["M9", 231.0, 73.5], ["M9", 231.0, 79.5],
    ["M9", 273.0, 67.5], ["M9", 273.0, 73.5], ["M9", 273.0, 79.5], ["M9", 315.0, 67.5], ["M9", 315.0, 73.5], ["M9", 315.0, 79.5],
    ["M9", 357.0, 67.5], ["M9", 357.0, 73.5], ["M9", 357.0, 79.5], ["M9", 399.0, 67.5], ["M9", 399.0, 73.5], ["M9", 399.0, 79.5],
    ["M9", 441.0, 67.5], ["M9", 441.0, 73.5], ["M9", 441.0, 79.5], ["M9", 483.0, 67.5], ["M9", 483.0, 73.5], ["M9", 483.0, 79.5],
    ["M9", 21.0, 109.5], ["M9", 21.0, 115.5], ["M9", 21.0, 121.5], ["M9", 63.0, 109.5], ["M9", 63.0, 115.5], ["M9", 63.0, 121.5],
    ["M9", 105.0, 109.5], ["M9", 105.0, 115.5], ["M9", 105.0, 121.5], ["M9", 147.0, 109.5], ["M9", 147.0, 115.5], ["M9", 147.0, 121.5],
    ["M9", 189.0, 109.5], ["M9", 189.0, 115.5], ["M9", 189.0, 121.5], ["M9", 231.0, 109.5], ["M9", 231.0, 115.5], ["M9", 231.0, 121.5],
    ["M9", 273.0, 109.5], ["M9", 273.0, 115.5], ["M9", 273.0, 121.5], ["M9", 315.0, 109.5], ["M9", 315.0, 115.5], ["M9", 315.0, 121.5],
    ["M9", 357.0, 109.5], ["M9", 357.0, 115.5], ["M9", 357.0, 121.5], ["M9", 399.0, 109.5], ["M9", 399.0, 115.5], ["M9", 399.0, 121.5],
    ["M9", 441.0, 109.5], ["M9", 441.0, 115.5], ["M9", 441.0, 121.5], ["M9", 483.0, 109.5], ["M9", 483.0, 115.5], ["M9", 483.0, 121.5],
]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_port.cross_ack", "u_reset_tree.leaf_rst_n[12]"]
reason = "the acknowledge and the clk domain's reset leaf, each through a two-flop synchronizer into ring_clk (u_ack_sync, u_lane_ready_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_node.cross_req", "u_ring_reset_sync.sync_rst_n"]
gated_by = ["u_control.local_rst_n"]
reason = "the request and the ring domain's reset, each through a two-flop synchronizer into clk (u_req_sync, u_ring_ready_sync), which the clk domain's own synchronous reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_node.cross_write", "u_control.u_node.cross_address", "u_control.u_node.cross_wdata"]
reason = "held by the ring side while cross_req is up, and captured in clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_port.cross_refused", "u_control.u_port.cross_rdata"]
reason = "held by the clk side while cross_ack is up, and taken in ring_clk once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["gen_tiles[*].u_tile.cc_data_o[0]"]
reason = "bit 0 of a tile's correlation read data is always 0, so its view has no arc and the top reads a constant"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in operation scan_en holds every scan flop on D, so the chain inputs carry nothing; they shift only in the shift mode"
