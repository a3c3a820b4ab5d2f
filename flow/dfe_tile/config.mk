# Equalizer tile: flow settings by stage

TILE_FLOW := $(PROJECT)/flow/dfe_tile

export PLATFORM = asap7
export DESIGN_NAME = dfe_tile
export DESIGN_NICKNAME = dfe_tile

# Netlist and constraints
export VERILOG_FILES = $(TILE_NETLIST)
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT)/constraints/dfe_tile.func.sdc

# Libraries and corners
# Synthesis mixes the three flavours, so the flow needs every one of them.
# Setup is judged at the slow corner, hold at both.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# 560 sites wide and 419 rows tall, with 8 sites and 2 rows kept clear of
# cells at each edge for the pins. Synthesis gives 1,764 um2 of cells, 1,909
# after the scan swap, which at 58% needs 3,291 um2 of core: 112.0 um at
# 29.38 um wide, so 415 rows. The width is set by the lane's outline, which
# must come out about 4:1 with twelve tiles, ten channels and the region.
export DIE_AREA = 0 0 30.24 113.13
export CORE_AREA = 0.432 0.54 29.808 112.59
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/post_floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers: the tile stays below M6, which the top uses over it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Wire estimates, with clock wires at M5's values
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/post_detail_place.tcl

# Clock tree
# At most 30 ps of skew, of the lane's 100 ps across the hierarchy, and a
# clock slew of 70 ps at SS, which keeps the typical one under 60 (ps, made
# into the tree builder's options in the Makefile). Repair waits for
# post_cts.tcl, which first reads the constraints again, because the port
# budgets count from the built tree.
export TILE_TREE_SKEW = 30
export TILE_TREE_SLEW = 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export TILE_SDC = $(SDC_FILE)

# Timing repair, after the tree and on global routes
# Hold keeps 6 ps in hand at both corners. The flow's estimate and the
# sign-off extraction agreed within 1 ps on the worst hold path, but flat
# timing across the lane reads hold inside a tile 4 to 6 ps worse than the
# tile alone.
export HOLD_SLACK_MARGIN = 6
