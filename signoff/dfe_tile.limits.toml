# Tile of the PAM4 decision-feedback equalizer lane: the specification's limits.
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

# Outline at RTL freeze: the tile's core sized to 58% utilization of the
# scan netlist, 30.24 x 113.13 um die (3,421 um2), within 2%.
[[goal]]
figure = "die_area_um2"
min = 3350
max = 3490
