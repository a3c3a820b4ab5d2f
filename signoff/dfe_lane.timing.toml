# Lane top of the 53.125 GBd grade: modes and the ring side's reset crossing

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_tree.leaf_rst_n[12]"]
reason = "the clk domain's reset leaf, through a two-flop synchronizer into ring_clk (u_lane_ready_sync)"
