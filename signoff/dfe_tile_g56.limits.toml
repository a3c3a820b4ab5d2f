# Tile of the PAM4 decision-feedback equalizer lane, 56 GBd speed grade:
# the specification's limits.
# Port budgets of the tile follow from the lane's budgets and are kept by the project.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 22,000 cells.
cells = 44000

[limits]
# Static drop: the lane's 3% per rail, shared as 1.0% tile and 2.0% top,
# because the top's grid carries every tile's current from the bumps.
ir_drop_pct = 1.0

[routing]
# Tiles use M1 to M5 only.
top_layer = "M5"
top_supply_layer = "M5"

# Compute clock, 1.1667 GHz (56 GBd / 48).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8571
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
