# Lane top of the 56 GBd grade, release 1.5: a timed command counts as
# armed until it acts, as a metal-only ECO on the grade's routed lane
include = ["signoff/dfe_lane_g56.limits.toml", "signoff/dfe_lane.common.toml", "signoff/dfe_lane_g56.timing.toml"]
design = "designs/dfe_lane_g56_r15.json"

[vars]
tile = "build/dfe_tile_g56"

[files]
synth = "build/dfe_lane_g56_r15/synth/dfe_lane.v"
def = "build/dfe_lane_g56_r15/final.def"
gds = "build/dfe_lane_g56_r15/final.gds"

# The grade's routed lane is the start. Every cell keeps its master and
# place, and the grid keeps its shapes on the layers above the top's
# signal routing.
[frozen]
start = "build/dfe_lane_g56/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c06_sdfh"]
reason = "the spare flop that holds armed_before joins the clock leaf of the armed flop (eco/release_1_5_g56.tcl)"

# Nothing is added, removed, moved or resized. The change list uses six
# spares of one cluster and rewires 16 nets: the cluster's tie net, six new
# nets and nine nets that gain or lose a load (eco/release_1_5_g56.tcl
# names them, build/dfe_lane_g56_r15/metal_report.txt lists them). The
# router may touch about one neighbour per net.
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
max = 32

# Slack against the grade's lane (run M12: setup +11.8 ps at SS, hold
# +9.1 ps at FF), at most 2 ps worse
[[goal]]
figure = "setup_slack_ns"
min = 0.0098

[[goal]]
figure = "hold_slack_ns"
min = 0.0071

# Faults in the changed logic. No bench run places an access in the cycle
# before a timed command acts or starts ring_clk after clk, so they are
# caught by the project's own armed-edge and ring-idle-reset tests.
[[fault]]
name = "armed_refusal"
patch = "eco/faults/armed_refusal.patch"
build = "make r15-source"
command = "make armed-edge-g56-r15"
says = "ARMED EDGE FAIL"

[[fault]]
name = "armed_status"
patch = "eco/faults/armed_status.patch"
build = "make r15-source"
command = "make armed-edge-g56-r15"
says = "ARMED EDGE FAIL"

[[fault]]
name = "assertion_unqualified"
patch = "eco/faults/assertion_unqualified.patch"
build = "make r15-source"
command = "make ring-idle-reset-g56-r15"
says = "assertion failed"
