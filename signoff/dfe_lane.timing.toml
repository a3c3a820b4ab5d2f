# Lane top of the 53.125 GBd grade: modes

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane.shift.sdc"]
