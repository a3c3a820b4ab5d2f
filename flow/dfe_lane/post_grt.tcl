# Full global route after the repairs
# The repairs' nets are routed incrementally, which left a few gcell edges
# of M6 over capacity at the tiles' northern via stacks. A full route of
# every net, from the repaired netlist, clears them before detailed routing.
global_route -congestion_iterations 100 -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
