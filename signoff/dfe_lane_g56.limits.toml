# PAM4 decision-feedback equalizer lane, top level, 56 GBd speed grade:
# the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 14,000 cells.
cells = 28000

[limits]
# Static drop: the lane's 3% per rail, shared as 1.0% tile and 2.0% top,
# because the top's grid carries every tile's current from the bumps.
ir_drop_pct = 2.0

[routing]
# The top routes on M6 and M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Histogram SRAM, taken as 2.5 mW (estimate).
macro_mw.fakeram7_256x32 = 2.5

# Compute clock, 1.1667 GHz (56 GBd / 48).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8571
uncertainty_ns = [0.008, 0.027]

# Register ring clock, 250 MHz, asynchronous to clk.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift, 100 MHz on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Drive and load at every port.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Port budgets of the 53.125 GBd grade scaled with the period (x 0.9489),
# so the neighbours keep their share of the cycle.

# Equalizer word in, south edge.
[[timing.port]]
name = "eq_i"
modes = ["func"]
input_ns = [0.0, 0.304]

# Decisions and error signs out, north edge.
[[timing.port]]
name = "dec_o"
modes = ["func"]
output_ns = [0.0, 0.342]

[[timing.port]]
name = "err_o"
modes = ["func"]
output_ns = [0.0, 0.342]

# Raw-sample pass-through bus, west in and east out.
[[timing.port]]
name = "raw_i"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "raw_o"
modes = ["func"]
output_ns = [0.0, 0.470]

# Register ring, west in and east out, on ring_clk.
[[timing.port]]
name = "ring_i"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_o"
modes = ["func"]
output_ns = [0.0, 2.0]

# Throughput: 48 symbols decided every compute cycle.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 48

# Latency: equalizer word to decisions, at most 11 cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 11

# Latency: raw-sample bus, exactly 2 cycles.
[[goal]]
figure = "bench_raw_latency_cycles"
min = 2
max = 2

# Outline of the 53.125 GBd grade, so that this grade drops in its place:
# 506.74 x 126.09 um die (63,894 um2, 4.02:1), within 2%.
[[goal]]
figure = "die_area_um2"
min = 62600
max = 65170

# Power at TT on the sustained workload, at most 10% above the
# 53.125 GBd grade's 111.7 mW.
[[goal]]
figure = "power_mw"
max = 122.9
