# Lane top of the 56 GBd grade: modes

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane_g56.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane_g56.shift.sdc"]
