# Settings of every placement step

# Wire estimates from the extraction rules, which price long nets on the
# upper layers that they will take over the tiles
set_extraction_rules_file $::env(RCX_RULES)

# Repairs take RVT and LVT cells. Placement comes within its timing limit
# without SLVT, and the lane's 32% share of SLVT stays free for the clock
# tree and routing.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
