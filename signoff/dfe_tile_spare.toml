# Tile of release 1.3: the routed tile of release 1.1 with spare cells
include = ["signoff/dfe_tile.limits.toml", "signoff/dfe_tile.common.toml", "signoff/dfe_tile.timing.toml"]
design = "designs/dfe_tile.json"

[files]
synth = "build/synth_tile/dfe_tile.v"
def = "build/dfe_tile_spare/final.def"
gds = "build/dfe_tile_spare/final.gds"

# The tile of run R9 is the start. Every cell and connection stays, and the
# spare clusters with their tie nets are the only additions.
[frozen]
start = "build/dfe_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "spare cells and their tie nets, added by eco/spares.tcl"

# Spare stage size: 16 clusters of 14 cells. The command counts only
# cells that join a net, so the 16 tie-high cells, open until a fix uses
# them, are not among the 208 (the goal was 224 before the first run).
# The router may touch one neighbour per tie net at most, beyond the 16
# tie nets themselves.
[[goal]]
figure = "cells_added"
min = 208
max = 208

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
max = 32

# Slack against run R9 (setup +19.1 ps at SS, hold +7.2 ps at FF), at most
# 2 ps worse
[[goal]]
figure = "setup_slack_ns"
min = 0.0171

[[goal]]
figure = "hold_slack_ns"
min = 0.0052
