# Lane top, release 1.2: the histogram's sampling interval as an ECO on the
# routed database of release 1.1
include = ["signoff/dfe_lane.limits.toml", "signoff/dfe_lane.common.toml", "signoff/dfe_lane.timing.toml", "signoff/dfe_lane_eco.frozen.toml"]
design = "eco/design.json"

[vars]
tile = "build/dfe_tile"

[files]
synth = "build/dfe_lane_eco/synth/dfe_lane.v"
def = "build/dfe_lane_eco/final.def"
gds = "build/dfe_lane_eco/final.gds"

# Release 1.1's lane is the start. The tiles, the SRAM and every other cell
# keep their places, the pins and the outline stay, the clock tree keeps its
# cells, and the grid above the top's signal layers keeps every shape.
[frozen]
start = "build/dfe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# ECO size: the cones of the changed registers (875 cells in the change
# list) with the buffers and sizes that their repair in the routed lane
# adds, and the gates of the old cones that they replace. No held cell may
# be resized or moved.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

# Slack against release 1.1 (run N1: setup +23.6 ps at SS, hold +8.1 ps at
# FF). The ECO may cost at most a fifth of each, 5 ps of setup and 2 ps of
# hold. A path that loses more has been made worse by the change and is
# repaired, not accepted.
[[goal]]
figure = "setup_slack_ns"
min = 0.0186

[[goal]]
figure = "hold_slack_ns"
min = 0.0061

# Faults in the changed logic, which the patched testbench must catch
[[fault]]
patch = "eco/faults/interval_mask.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/interval_refusal.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/interval_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/id_revision.patch"
fails = "bench"
