# Lane top: synthesis with the tiles as macros, floorplan, placement, clock
# tree, routing, final views and checks

.PHONY: synth-lane floorplan-lane place-lane timing-lane check-lane ci-lane cts-lane grt-lane route-lane final-lane \
        pin-order-lane pin-order-lane-check

LANE_RTL := rtl/dfe_pkg.sv $(filter-out rtl/dfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_SDC := constraints/dfe_lane.func.sdc
LANE_FLOW := flow/dfe_lane
LANE_PIN_TABLE := $(LANE_FLOW)/pins.csv
LANE_PIN_DOCUMENT := doc/pin_order_section.rst

# The top's tree may spread its sinks by 40 ps, which leaves the rest of the
# lane's 100 ps to the tiles' own trees (ps).
LANE_TREE_SKEW := 40
LANE_RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LANE_RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TILE_GDS := $(BUILD)/dfe_tile/final.gds

# Lane results
LANE_SYNTH := $(BUILD)/dfe_lane/synth
LANE_NETLIST := $(LANE_SYNTH)/dfe_lane.v
LANE_BUILD := $(BUILD)/dfe_lane
LANE_RESULTS := $(LANE_BUILD)/orfs/results/asap7/dfe_lane/base
LANE_PLACED := $(LANE_BUILD)/placed.def
LANE_PICTURE := $(LANE_BUILD)/placed.png
LANE_TIMING := $(LANE_BUILD)/placed_timing.rpt
LANE_CHECK := $(LANE_BUILD)/check_layout.txt
LANE_FINAL_DEF := $(LANE_BUILD)/final.def
LANE_FINAL_GDS := $(LANE_BUILD)/final.gds
LANE_FINAL_PICTURE := $(LANE_BUILD)/final.png

LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/$(LANE_FLOW)/config.mk WORK_HOME=$(LANE_BUILD)/orfs \
            PROJECT=$(PROJECT) LANE_NETLIST=$(LANE_NETLIST) \
            TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_LIB_FF=$(TILE_LIB_FF) TILE_GDS=$(TILE_GDS) \
            $(call orfs_given_netlist,$(LANE_RESULTS)) CTS_ARGS='$(call tree_options,$(LANE_TREE_SKEW),)'

synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_PLACED) $(LANE_PICTURE) $(LANE_TIMING)
timing-lane: $(LANE_TIMING)
check-lane: $(LANE_CHECK)
ci-lane: $(LANE_CHECK)
cts-lane: $(LANE_RESULTS)/4_cts.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
final-lane: $(LANE_FINAL_DEF) $(LANE_FINAL_GDS) $(LANE_FINAL_PICTURE)

# Inputs of each lane stage, by content
LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk
LANE_FLOORPLAN_INPUTS := $(addprefix $(LANE_FLOW)/,config.mk geometry.tcl floorplan.tcl footprint.tcl pin_table.tcl \
                         pins.csv fastroute.tcl pdn.tcl post_pdn.tcl post_floorplan.tcl) flow/common/scan.tcl tools/tools.mk
LANE_PLACE_INPUTS := $(addprefix $(LANE_FLOW)/,config.mk geometry.tcl place.tcl post_place.tcl \
                     repair.tcl settings.tcl) flow/common/scan.tcl
LANE_CTS_INPUTS := $(addprefix $(LANE_FLOW)/,config.mk lane.mk cts.tcl post_cts.tcl) $(LANE_SDC) tools/tools.mk
LANE_ROUTE_INPUTS := $(addprefix $(LANE_FLOW)/,config.mk recover.tcl vt_swap.tcl gcell_check.tcl geometry.tcl \
                     scan_enable.tcl)
LANE_FINAL_INPUTS := $(LANE_FLOW)/config.mk

$(LANE_BUILD)/inputs/synth: FORCE
	$(call stamp,$@,$(LANE_SYNTH_INPUTS))

$(LANE_BUILD)/inputs/floorplan: FORCE
	$(call stamp,$@,$(LANE_FLOORPLAN_INPUTS))

$(LANE_BUILD)/inputs/place: FORCE
	$(call stamp,$@,$(LANE_PLACE_INPUTS))

$(LANE_BUILD)/inputs/cts: FORCE
	$(call stamp,$@,$(LANE_CTS_INPUTS))

$(LANE_BUILD)/inputs/route: FORCE
	$(call stamp,$@,$(LANE_ROUTE_INPUTS))

$(LANE_BUILD)/inputs/final: FORCE
	$(call stamp,$@,$(LANE_FINAL_INPUTS))

# Lane synthesis
# The tiles stay instances, timed by the tile's slow view. The reset
# synchronizers assert asynchronously, so their flops with a clear are
# allowed here. The list is private to the lane's netlist: make passes a
# target's own variables on to its prerequisites, and a build that reached
# the tile through the lane synthesized the tile with this list (11,827
# cells against 11,895, run R8).
$(LANE_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(LANE_NETLIST): $(LANE_BUILD)/inputs/synth $(TILE_LIB_SS)
	$(call synthesize,dfe_lane,$(addprefix $(PROJECT)/,$(LANE_RTL)),$(PROJECT)/$(LANE_SDC),$(LANE_SYNTH),$(TILE_LIB_SS) $(LANE_RAM_LIB),dfe_tile)

# Lane floorplan and placement
# The flow takes our netlist and constraints as its own synthesis results.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST)
	$(call copy_if_changed,$<,$@)

$(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_SDC)
	$(call copy_if_changed,$<,$@)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc \
                                 $(LANE_BUILD)/inputs/floorplan $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)
	rm -f $(LANE_RESULTS)/1_synth.* $(LANE_RESULTS)/2_* $(LANE_RESULTS)/3_*
	$(LANE_ORFS) floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_BUILD)/inputs/place
	rm -f $(LANE_RESULTS)/3_*
	$(LANE_ORFS) -o $(LANE_RESULTS)/2_floorplan.odb -o $(LANE_RESULTS)/2_floorplan.sdc place

$(LANE_PLACED): $(LANE_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(ROUTER_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LANE_BUILD)/placed_def.log 2>&1
	cp $(LANE_RESULTS)/scan_chains.txt $(LANE_BUILD)/scan_chains.txt

$(LANE_PICTURE): $(LANE_PLACED) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# Clock tree, hold repair and routing
# Each stage starts from the database of the one before, which make leaves
# as it is. The tree is built at the slow corner alone: with both corners
# loaded it balanced the tiles at the fast one, and their registers came 25
# to 45 ps after the top's at the slow corner. Hold at the fast corner is
# repaired on the global routes.
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_BUILD)/inputs/cts
	rm -f $(LANE_RESULTS)/4_* $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(LANE_ORFS) CORNERS=slow do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_BUILD)/inputs/route
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, its DEF and the merged GDS with the tiles' layout
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(TILE_GDS)
	rm -f $(LANE_RESULTS)/6_*
	$(LANE_ORFS) do-finish do-gds

$(LANE_FINAL_DEF): $(LANE_RESULTS)/6_final.odb
	cp $(LANE_RESULTS)/6_final.def $@

$(LANE_FINAL_GDS): $(LANE_RESULTS)/6_final.odb
	cp $(LANE_RESULTS)/6_final.gds $@

$(LANE_FINAL_PICTURE): $(LANE_FINAL_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(LANE_BUILD)/final_picture.log 2>&1

# Placed timing at the slow corner, tiles by their slow view
$(LANE_TIMING): $(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_FLOW)/report.tcl
	ODB_FILE=$< SDC_FILE=$(PROJECT)/$(LANE_SDC) REPORT_FILE=$@ CORNER_LIBS='$(LIBS_SS) $(TILE_LIB_SS) $(LANE_RAM_LIB)' \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) $(LANE_FLOW)/report.tcl > $(LANE_BUILD)/placed_timing.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/placed_timing.log; exit 1; }

# Floorplan, pin and scan targets of the placed lane
$(LANE_CHECK): $(LANE_PLACED) scripts/check_layout.tcl $(LANE_FLOW)/config.mk $(LANE_PIN_TABLE) $(TILE_LEF)
	CHECK_LEVEL=lane CHECK_DEF=$(LANE_PLACED) CHECK_CONFIG=$(LANE_FLOW)/config.mk CHECK_PINS=$(LANE_PIN_TABLE) \
	CHECK_LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' CHECK_CHAINS=$(LANE_BUILD)/scan_chains.txt \
	openroad -exit -no_init -no_splash scripts/check_layout.tcl > $@.log 2>&1 \
	    || { grep -v '^\[INFO' $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@
	cat $@

# Pin table
# The table is written from the placement rule on the grid of the present
# floorplan and is the source of every pin's place from then on. Rerun it
# when the tile's pins, the outline or the grid change, which the check
# target shows, and keep the integration notes' section written from it.
pin_order = PIN_ORDER_DB=$(LANE_RESULTS)/2_floorplan.odb PIN_ORDER_TABLE=$(1) \
            $(LANE_ORFS) run RUN_SCRIPT=$(PROJECT)/$(LANE_FLOW)/pin_order.tcl RUN_LOG_NAME_STEM=pin_order \
            > $(LANE_BUILD)/pin_order.log 2>&1 || { tail -20 $(LANE_BUILD)/pin_order.log; exit 1; }

pin-order-lane:
	$(call pin_order,$(PROJECT)/$(LANE_PIN_TABLE))
	grep '^pin table' $(LANE_BUILD)/pin_order.log
	python3 scripts/pin_order_doc.py $(LANE_PIN_TABLE) $(LANE_PIN_DOCUMENT)

pin-order-lane-check:
	$(call pin_order,$(LANE_BUILD)/pins_by_rule.csv)
	diff $(LANE_PIN_TABLE) $(LANE_BUILD)/pins_by_rule.csv > $(LANE_BUILD)/pins_by_rule.diff \
	    || { head -20 $(LANE_BUILD)/pins_by_rule.diff; echo "$(LANE_PIN_TABLE) differs from its rule"; exit 1; }
	@echo "$(LANE_PIN_TABLE) agrees with its rule on $(LANE_RESULTS)/2_floorplan.odb"
