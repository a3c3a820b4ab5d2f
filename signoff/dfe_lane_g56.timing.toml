# Lane top of the 56 GBd grade: modes and the ring side's reset crossing

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane_g56.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane_g56.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.ring_view_rst_n"]
reason = "the ring side's own view of the clk reset, a register that releases four edges before the leaves, through a two-flop synchronizer into ring_clk (u_lane_ready_sync, eco/release_1_4.patch)"
