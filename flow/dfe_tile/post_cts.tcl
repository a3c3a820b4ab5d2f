# After the tree: port budgets, then setup and hold repair

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
source $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
