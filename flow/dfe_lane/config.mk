# Lane top: flow settings by stage

LANE_FLOW := $(PROJECT)/flow/dfe_lane

export PLATFORM = asap7
export DESIGN_NAME = dfe_lane
export DESIGN_NICKNAME = dfe_lane

# Netlist and constraints
export VERILOG_FILES = $(LANE_NETLIST)
export SYNTH_NETLIST_FILES = $(LANE_NETLIST)
export SDC_FILE = $(PROJECT)/constraints/dfe_lane.func.sdc
export LANE_SDC = $(SDC_FILE)

# Libraries and corners
# Synthesis mixes the three flavours, so the flow needs every one of them.
# The tiles and the histogram SRAM come as macros with their own views.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FF) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
# The outline follows from the tile's abstract: port strips on all four
# edges, twelve tiles with ten plain channels, and the mid-array region
# between tiles 5 and 6 (geometry.tcl).
export LANE_PORT_STRIP = 6
export LANE_CHANNEL = 10
export LANE_REGION = 32
export LANE_RAM_GAP = 2
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/footprint.tcl
export LANE_PIN_TABLE = $(LANE_FLOW)/pins.csv
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl

# Keep-outs: no rows within this distance of a tile or the SRAM (um)
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/post_pdn.tcl

# Routing layers: the top's signals stay on M2 to M7, M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
# Global placement keeps no buffers of its own: they join no fence, and
# 12,800 of them were left in the channels and strips, with their wires
# crowding the mid-array region. repair.tcl buffers the legal placement.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_place.tcl
export PRE_RESIZE_TCL = $(LANE_FLOW)/settings.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/settings.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/repair.tcl

# Clock tree
# Tiles are balanced by the insertion delay that their timing views give.
# The bound on skew comes with the flow's command line (lane.mk).
export PRE_CTS_TCL = $(LANE_FLOW)/cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Repairs of slew and load keep 10% in hand, for the extracted wires: 34
# scan-enable pins came 4% over the slew limit at sign-off.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Global route
# The overflow was still falling when the stock 30 rounds ended, in the
# gcells over the tiles' edges that their via stacks cut.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/scan_enable.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/recover.tcl

# Final views
# The merged GDS takes the tiles' layout. The kit has no layout of the SRAM,
# which stays an empty cell (the platform's GDS_ALLOW_EMPTY). Static drop is
# left to the sign-off run, which feeds the grid at the bumps.
export ADDITIONAL_GDS = $(TILE_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
