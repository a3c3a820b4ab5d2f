# Tile of the lane: ports and allowances of every tile layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement; in the RTL scan_out is 0"

# Ports that the interface keeps for a regular layout
[[allow]]
what = "constant_output"
names = ["cc_data_o[0]"]
reason = "every correlation step is even, so bit 0 of a counter is always 0 and only bits 15:1 are stored"

[[allow]]
what = "unread_input"
names = ["ov_i[0]"]
reason = "bit 0 of the first overlap symbol cannot change its decision, whose thresholds 2a, 0 and -2a are even"

# The SRAM sits in the top, which the tile's bench runs around it
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
