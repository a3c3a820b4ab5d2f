# Lane top, release 1.3: saturating HIST_SAMPLES and ID revision 0x03 as a
# metal-only ECO on the spare lane
include = ["signoff/dfe_lane.limits.toml", "signoff/dfe_lane.common.toml", "signoff/dfe_lane.timing.toml"]
design = "eco/design_1_3.json"

[vars]
tile = "build/dfe_tile_spare"

[files]
synth = "build/dfe_lane_metal/synth/dfe_lane.v"
def = "build/dfe_lane_metal/final.def"
gds = "build/dfe_lane_metal/final.gds"

# The spare lane is the start. Every cell keeps its master and place, so
# the base layers are those of the spare lane, and the grid keeps its
# shapes on the layers above the top's signal routing.
[frozen]
start = "build/dfe_lane_spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c01_sdfh"]
reason = "the spare flop that holds samples_full joins the clock leaf of the count's flops (eco/release_1_3.tcl)"

# Nothing is added, removed, moved or resized. The change list uses eight
# spares of two clusters and rewires 20 nets: the two clusters' tie nets,
# eight new nets, and ten nets that gain or lose a load (eco/release_1_3.tcl
# names them, build/dfe_lane_metal/metal_report.txt lists them). The router
# may touch one neighbour per net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Slack against the spare lane (run U2: setup +23.4 ps at SS, hold +8.1 ps
# at FF), at most 2 ps worse
[[goal]]
figure = "setup_slack_ns"
min = 0.0214

[[goal]]
figure = "hold_slack_ns"
min = 0.0061

# Faults in the changed logic. The ID revision is read by the bench's ring
# run. No bench run comes near 2^32 samples, so the two saturation faults
# are caught by the project's own saturate test, which forces the count.
[[fault]]
patch = "eco/faults/revision_02.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
name = "saturate_short"
patch = "eco/faults/saturate_short.patch"
build = "make metal-source"
command = "make saturate-rtl"
says = "SATURATE FAIL"

[[fault]]
name = "still_wrapping"
patch = "eco/faults/still_wrapping.patch"
build = "make metal-source"
command = "make saturate-rtl"
says = "SATURATE FAIL"
