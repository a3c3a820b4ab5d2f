# Equalizer tile, 56 GBd grade: the tile's settings with these changes

include $(PROJECT)/flow/dfe_tile/config.mk

# Constraints at 1.1667 GHz
export SDC_FILE = $(PROJECT)/constraints/dfe_tile_g56.func.sdc

# Spare cells
# Sixteen clusters join the legal placement, and the clock tree, repair and
# routing then take them as any other cell.
export POST_DETAIL_PLACE_TCL = $(PROJECT)/eco/spares_placed.tcl
export SPARE_LEVEL_HOOK = $(TILE_FLOW)/post_detail_place.tcl
export SPARE_PLAN_SCRIPT = $(PROJECT)/eco/spare_plan.py
export SPARE_PLAN_OPTIONS = --spread 16
