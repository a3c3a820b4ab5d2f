# Lane top: macros, supply bumps and crossings of every release and grade

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dfe_tile"
lef = "$tile/abstract/dfe_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/abstract/dfe_tile_ss.lib", typical = "$tile/abstract/dfe_tile_tt.lib", fast = "$tile/abstract/dfe_tile_ff.lib" }

# Supply bumps on M9, in a staggered array: rows 21 um apart, VDD and VSS
# in turn, bumps 42 um apart in a row and each row offset by 21 um from the
# one before, so the nearest bumps are 30 um apart. The array is placed so
# that both rails have a bump column within 12 um of the end tiles' middles
# (VDD at x = 12 + 42k, VSS at x = 33 + 42k). Each bump stands over the
# nearest M9 strap of its rail, with its 16 um pad inside the die, and feeds
# the strap at three points under the pad.
[power]
sources.VDD = [
    ["M9", 12.0, 4.5], ["M9", 12.0, 10.5], ["M9", 12.0, 16.5], ["M9", 54.0, 4.5], ["M9", 54.0, 10.5], ["M9", 54.0, 16.5],
    ["M9", 96.0, 4.5], ["M9", 96.0, 10.5], ["M9", 96.0, 16.5], ["M9", 138.0, 4.5], ["M9", 138.0, 10.5], ["M9", 138.0, 16.5],
    ["M9", 180.0, 4.5], ["M9", 180.0, 10.5], ["M9", 180.0, 16.5], ["M9", 222.0, 4.5], ["M9", 222.0, 10.5], ["M9", 222.0, 16.5],
    ["M9", 264.0, 4.5], ["M9", 264.0, 10.5], ["M9", 264.0, 16.5], ["M9", 306.0, 4.5], ["M9", 306.0, 10.5], ["M9", 306.0, 16.5],
    ["M9", 348.0, 4.5], ["M9", 348.0, 10.5], ["M9", 348.0, 16.5], ["M9", 390.0, 4.5], ["M9", 390.0, 10.5], ["M9", 390.0, 16.5],
    ["M9", 432.0, 4.5], ["M9", 432.0, 10.5], ["M9", 432.0, 16.5], ["M9", 474.0, 4.5], ["M9", 474.0, 10.5], ["M9", 474.0, 16.5],
    ["M9", 12.0, 46.5], ["M9", 12.0, 52.5], ["M9", 12.0, 58.5], ["M9", 54.0, 46.5], ["M9", 54.0, 52.5], ["M9", 54.0, 58.5],
    ["M9", 96.0, 46.5], ["M9", 96.0, 52.5], ["M9", 96.0, 58.5], ["M9", 138.0, 46.5], ["M9", 138.0, 52.5], ["M9", 138.0, 58.5],
    ["M9", 180.0, 46.5], ["M9", 180.0, 52.5], ["M9", 180.0, 58.5], ["M9", 222.0, 46.5], ["M9", 222.0, 52.5], ["M9", 222.0, 58.5],
    ["M9", 264.0, 46.5], ["M9", 264.0, 52.5], ["M9", 264.0, 58.5], ["M9", 306.0, 46.5], ["M9", 306.0, 52.5], ["M9", 306.0, 58.5],
    ["M9", 348.0, 46.5], ["M9", 348.0, 52.5], ["M9", 348.0, 58.5], ["M9", 390.0, 46.5], ["M9", 390.0, 52.5], ["M9", 390.0, 58.5],
    ["M9", 432.0, 46.5], ["M9", 432.0, 52.5], ["M9", 432.0, 58.5], ["M9", 474.0, 46.5], ["M9", 474.0, 52.5], ["M9", 474.0, 58.5],
    ["M9", 12.0, 88.5], ["M9", 12.0, 94.5], ["M9", 12.0, 100.5], ["M9", 54.0, 88.5], ["M9", 54.0, 94.5], ["M9", 54.0, 100.5],
    ["M9", 96.0, 88.5], ["M9", 96.0, 94.5], ["M9", 96.0, 100.5], ["M9", 138.0, 88.5], ["M9", 138.0, 94.5], ["M9", 138.0, 100.5],
    ["M9", 180.0, 88.5], ["M9", 180.0, 94.5], ["M9", 180.0, 100.5], ["M9", 222.0, 88.5], ["M9", 222.0, 94.5], ["M9", 222.0, 100.5],
    ["M9", 264.0, 88.5], ["M9", 264.0, 94.5], ["M9", 264.0, 100.5], ["M9", 306.0, 88.5], ["M9", 306.0, 94.5], ["M9", 306.0, 100.5],
    ["M9", 348.0, 88.5], ["M9", 348.0, 94.5], ["M9", 348.0, 100.5], ["M9", 390.0, 88.5], ["M9", 390.0, 94.5], ["M9", 390.0, 100.5],
    ["M9", 432.0, 88.5], ["M9", 432.0, 94.5], ["M9", 432.0, 100.5], ["M9", 474.0, 88.5], ["M9", 474.0, 94.5], ["M9", 474.0, 100.5],
]
sources.VSS = [
    ["M9", 33.0, 25.5], ["M9", 33.0, 31.5], ["M9", 33.0, 37.5], ["M9", 75.0, 25.5], ["M9", 75.0, 31.5], ["M9", 75.0, 37.5],
    ["M9", 117.0, 25.5], ["M9", 117.0, 31.5], ["M9", 117.0, 37.5], ["M9", 159.0, 25.5], ["M9", 159.0, 31.5], ["M9", 159.0, 37.5],
    ["M9", 201.0, 25.5], ["M9", 201.0, 31.5], ["M9", 201.0, 37.5], ["M9", 243.0, 25.5], ["M9", 243.0, 31.5], ["M9", 243.0, 37.5],
    ["M9", 285.0, 25.5], ["M9", 285.0, 31.5], ["M9", 285.0, 37.5], ["M9", 327.0, 25.5], ["M9", 327.0, 31.5], ["M9", 327.0, 37.5],
    ["M9", 369.0, 25.5], ["M9", 369.0, 31.5], ["M9", 369.0, 37.5], ["M9", 411.0, 25.5], ["M9", 411.0, 31.5], ["M9", 411.0, 37.5],
    ["M9", 453.0, 25.5], ["M9", 453.0, 31.5], ["M9", 453.0, 37.5], ["M9", 495.0, 25.5], ["M9", 495.0, 31.5], ["M9", 495.0, 37.5],
    ["M9", 33.0, 67.5], ["M9", 33.0, 73.5], ["M9", 33.0, 79.5], ["M9", 75.0, 67.5], ["M9", 75.0, 73.5], ["M9", 75.0, 79.5],
    ["M9", 117.0, 67.5], ["M9", 117.0, 73.5], ["M9", 117.0, 79.5], ["M9", 159.0, 67.5], ["M9", 159.0, 73.5], ["M9", 159.0, 79.5],
    ["M9", 201.0, 67.5], ["M9", 201.0, 73.5], ["M9", 201.0, 79.5], ["M9", 243.0, 67.5], ["M9", 243.0, 73.5], ["M9", 243.0, 79.5],
    ["M9", 285.0, 67.5], ["M9", 285.0, 73.5], ["M9", 285.0, 79.5], ["M9", 327.0, 67.5], ["M9", 327.0, 73.5], ["M9", 327.0, 79.5],
    ["M9", 369.0, 67.5], ["M9", 369.0, 73.5], ["M9", 369.0, 79.5], ["M9", 411.0, 67.5], ["M9", 411.0, 73.5], ["M9", 411.0, 79.5],
    ["M9", 453.0, 67.5], ["M9", 453.0, 73.5], ["M9", 453.0, 79.5], ["M9", 495.0, 67.5], ["M9", 495.0, 73.5], ["M9", 495.0, 79.5],
    ["M9", 33.0, 109.5], ["M9", 33.0, 115.5], ["M9", 33.0, 121.5], ["M9", 75.0, 109.5], ["M9", 75.0, 115.5], ["M9", 75.0, 121.5],
    ["M9", 117.0, 109.5], ["M9", 117.0, 115.5], ["M9", 117.0, 121.5], ["M9", 159.0, 109.5], ["M9", 159.0, 115.5], ["M9", 159.0, 121.5],
    ["M9", 201.0, 109.5], ["M9", 201.0, 115.5], ["M9", 201.0, 121.5], ["M9", 243.0, 109.5], ["M9", 243.0, 115.5], ["M9", 243.0, 121.5],
    ["M9", 285.0, 109.5], ["M9", 285.0, 115.5], ["M9", 285.0, 121.5], ["M9", 327.0, 109.5], ["M9", 327.0, 115.5], ["M9", 327.0, 121.5],
    ["M9", 369.0, 109.5], ["M9", 369.0, 115.5], ["M9", 369.0, 121.5], ["M9", 411.0, 109.5], ["M9", 411.0, 115.5], ["M9", 411.0, 121.5],
    ["M9", 453.0, 109.5], ["M9", 453.0, 115.5], ["M9", 453.0, 121.5], ["M9", 495.0, 109.5], ["M9", 495.0, 115.5], ["M9", 495.0, 121.5],
]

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
from = ["u_control.u_port.cross_ack"]
reason = "the acknowledge, through a two-flop synchronizer into ring_clk (u_ack_sync)"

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
