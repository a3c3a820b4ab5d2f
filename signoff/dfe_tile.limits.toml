# Tile of the PAM4 decision-feedback equalizer lane: the specification's limits.
# Port budgets of the tile follow from the lane's budgets and are kept by the project.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 22,000 cells.
cells = 44000

[limits]
# Static drop: the lane's 3% per rail, shared as 1.5% tile and 1.5% top.
ir_drop_pct = 1.5

[routing]
# Tiles use M1 to M5 only.
top_layer = "M5"
top_supply_layer = "M5"

# Compute clock, 1.107 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9033
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
