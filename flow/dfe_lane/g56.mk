# Lane top, 56 GBd grade: the lane's settings with these changes

include $(PROJECT)/flow/dfe_lane/config.mk

# Constraints at 1.1667 GHz
export SDC_FILE = $(PROJECT)/constraints/dfe_lane_g56.func.sdc

# Spare cells
# Twenty clusters over the top's logic and eight over the control
# unit, the adaptation unit, the histogram and the ring node, which share the
# mid-array region and are served as one set. They are added once the
# placement is repaired and legalized with the logic.
export POST_DETAIL_PLACE_TCL = $(PROJECT)/eco/spares_placed.tcl
export SPARE_LEVEL_HOOK = $(LANE_FLOW)/repair.tcl
export SPARE_PLAN_SCRIPT = $(PROJECT)/eco/spare_plan_joint.py
export SPARE_PLAN_OPTIONS = --spread 20 --group control=u_control.u_registers,u_control.u_port \
    --group adaptation=u_control.u_adapt --group histogram=u_histogram --group ring_node=u_control.u_node
