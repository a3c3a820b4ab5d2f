source [file join [file dirname [info script]] gcell_check.tcl]

# Power recovery on the global routes
# Repair after the tree sized the whole top for slack and took it to 35%
# SLVT, over the 32% limit. Spare slack beyond 5 ps goes back to slower,
# smaller cells of the same footprint here. The flow's own recovery step
# stops at its power report with two corners loaded, so it is left off.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 5 -match_cell_footprint -verbose
source [file join [file dirname [info script]] vt_swap.tcl]
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
