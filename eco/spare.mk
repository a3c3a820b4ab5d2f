# Spare cells on the routed tile and on release 1.2's routed lane

.PHONY: spare-tile abstract-spare-tile spare-lane final-spare-tile final-spare-lane checks-spare spare-reach spare-reach-grade

SPARE_TILE_BUILD := $(BUILD)/dfe_tile_spare
SPARE_TILE_RESULTS := $(SPARE_TILE_BUILD)/orfs/results/asap7/dfe_tile/base
SPARE_TILE_DEF := $(SPARE_TILE_BUILD)/final.def
SPARE_TILE_GDS := $(SPARE_TILE_BUILD)/final.gds
SPARE_TILE_NETLIST := $(SPARE_TILE_BUILD)/final.v
SPARE_TILE_LEF := $(SPARE_TILE_BUILD)/abstract/dfe_tile.lef
SPARE_TILE_LIB_SS := $(SPARE_TILE_BUILD)/abstract/dfe_tile_ss.lib
SPARE_TILE_LIB_TT := $(SPARE_TILE_BUILD)/abstract/dfe_tile_tt.lib
SPARE_TILE_LIB_FF := $(SPARE_TILE_BUILD)/abstract/dfe_tile_ff.lib
SPARE_TILE_ORFS = $(TILE_ORFS) WORK_HOME=$(SPARE_TILE_BUILD)/orfs

SPARE_LANE_BUILD := $(BUILD)/dfe_lane_spare
SPARE_LANE_RESULTS := $(SPARE_LANE_BUILD)/orfs/results/asap7/dfe_lane/base
SPARE_LANE_DEF := $(SPARE_LANE_BUILD)/final.def
SPARE_LANE_GDS := $(SPARE_LANE_BUILD)/final.gds
SPARE_LANE_CHAINS := $(SPARE_LANE_BUILD)/scan_chains.txt
SPARE_LANE_ORFS = $(LANE_ORFS) WORK_HOME=$(SPARE_LANE_BUILD)/orfs TILE_LEF=$(SPARE_TILE_LEF) \
                  TILE_LIB_SS=$(SPARE_TILE_LIB_SS) TILE_LIB_FF=$(SPARE_TILE_LIB_FF) TILE_GDS=$(SPARE_TILE_GDS)

spare-tile: $(SPARE_TILE_DEF) $(SPARE_TILE_GDS) $(SPARE_TILE_BUILD)/final.png $(SPARE_TILE_BUILD)/reach.txt
abstract-spare-tile: $(SPARE_TILE_BUILD)/abstract/unchanged
final-spare-tile: spare-tile abstract-spare-tile
spare-lane final-spare-lane: $(SPARE_LANE_DEF) $(SPARE_LANE_GDS) $(SPARE_LANE_CHAINS) $(SPARE_LANE_BUILD)/final.png \
                             $(SPARE_LANE_BUILD)/reach.txt

# Cluster places
# Sixteen clusters in the tile, and 28 in the lane's top: 20 spread over
# its logic and two beside each of the control unit, the adaptation unit,
# the histogram and the ring node (doc/specification.rst, Spare cells).
SPARE_GROUPS := --group control=u_control.u_registers,u_control.u_port --group adaptation=u_control.u_adapt \
                --group histogram=u_histogram --group ring_node=u_control.u_node

$(SPARE_TILE_BUILD)/plan.txt: $(TILE_FINAL_DEF) eco/spare_plan.py
	@mkdir -p $(SPARE_TILE_BUILD)
	python3 eco/spare_plan.py $< --spread 16 --out $@

$(SPARE_LANE_BUILD)/plan.txt: $(ECO_FINAL_DEF) eco/spare_plan.py
	@mkdir -p $(SPARE_LANE_BUILD)
	python3 eco/spare_plan.py $< --spread 20 $(SPARE_GROUPS) --out $@

# Reach of the placed spares: every logic cell within 15 um of a cluster in
# the tile, and within 60 um in the lane's top, whose control, adaptation,
# histogram and ring-node cells lie within 32 um
$(SPARE_TILE_BUILD)/reach.txt: $(SPARE_TILE_DEF) eco/spare_plan.py
	python3 eco/spare_plan.py $< --measure --limit 15 > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(SPARE_LANE_BUILD)/reach.txt: $(SPARE_LANE_DEF) eco/spare_plan.py
	python3 eco/spare_plan.py $< --measure --limit 60 --group-limit 32 $(SPARE_GROUPS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Spare stage on a routed database
# $(call spare_stage,START_ODB,BUILD,RESULTS,DESIGN,ROUTING_SETTINGS)
spare_stage = mkdir -p $(3) $(2)/orfs/logs/asap7/$(4)/base $(2)/orfs/reports/asap7/$(4)/base; \
	rm -f $(3)/5_* $(3)/6_*; \
	SPARE_START=$(1) SPARE_PLAN=$(2)/plan.txt SPARE_REPORT=$(2)/spare_report.txt SPARE_DRC=$(2)/spare_drc.rpt \
	SPARE_RESULT=$(3)/5_route.odb.new $(5) \
	$(ROUTER_RUN) eco/spares.tcl > $(2)/spares.log 2>&1 || { tail -30 $(2)/spares.log; exit 1; }

$(SPARE_TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/6_final.odb $(SPARE_TILE_BUILD)/plan.txt eco/spares.tcl
	$(call spare_stage,$<,$(SPARE_TILE_BUILD),$(SPARE_TILE_RESULTS),dfe_tile,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4)
	cp $(TILE_RESULTS)/5_route.sdc $(SPARE_TILE_RESULTS)/5_route.sdc
	mv $@.new $@

$(SPARE_LANE_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.odb $(SPARE_LANE_BUILD)/plan.txt eco/spares.tcl $(LANE_FLOW)/fastroute.tcl
	$(call spare_stage,$<,$(SPARE_LANE_BUILD),$(SPARE_LANE_RESULTS),dfe_lane,FASTROUTE_TCL=$(PROJECT)/$(LANE_FLOW)/fastroute.tcl \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2)
	cp $(ECO_RESULTS)/5_route.sdc $(SPARE_LANE_RESULTS)/5_route.sdc
	mv $@.new $@

# Fill, extraction and GDS as in each level's flow
$(SPARE_TILE_RESULTS)/6_final.odb: $(SPARE_TILE_RESULTS)/5_route.odb
	rm -f $(SPARE_TILE_RESULTS)/6_*
	$(SPARE_TILE_ORFS) do-finish do-gds

$(SPARE_TILE_DEF) $(SPARE_TILE_GDS) $(SPARE_TILE_NETLIST) &: $(SPARE_TILE_RESULTS)/6_final.odb
	cp $(SPARE_TILE_RESULTS)/6_final.def $(SPARE_TILE_DEF)
	cp $(SPARE_TILE_RESULTS)/6_final.gds $(SPARE_TILE_GDS)
	cp $(SPARE_TILE_RESULTS)/6_final.v $(SPARE_TILE_NETLIST)

$(SPARE_TILE_BUILD)/final.png: $(SPARE_TILE_DEF)
	LEFS='$(LEFS)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) flow/common/picture.tcl > $(SPARE_TILE_BUILD)/final_picture.log 2>&1

$(SPARE_LANE_RESULTS)/6_final.odb: $(SPARE_LANE_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(SPARE_TILE_GDS) \
                                  $(SPARE_TILE_BUILD)/abstract/unchanged
	rm -f $(SPARE_LANE_RESULTS)/6_*
	$(SPARE_LANE_ORFS) do-finish do-gds

$(SPARE_LANE_DEF): $(SPARE_LANE_RESULTS)/6_final.odb
	cp $(SPARE_LANE_RESULTS)/6_final.def $@

$(SPARE_LANE_GDS): $(SPARE_LANE_RESULTS)/6_final.odb
	cp $(SPARE_LANE_RESULTS)/6_final.gds $@

$(SPARE_LANE_CHAINS): $(ECO_CHAINS)
	@mkdir -p $(SPARE_LANE_BUILD)
	cp $< $@

$(SPARE_LANE_BUILD)/final.png: $(SPARE_LANE_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(SPARE_TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(SPARE_LANE_BUILD)/final_picture.log 2>&1

# Views of the spare tile, one corner a session
# The lane keeps the tile's pins and abstract, so the spare tile's LEF must
# equal the start's byte for byte.
SPARE_TILE_ABSTRACT = ODB_FILE=$(SPARE_TILE_RESULTS)/6_final.odb VIEW_STAGE=final SDC_FILE=$(PROJECT)/$(TILE_SDC) \
                      ABSTRACT_DIR=$(SPARE_TILE_BUILD)/abstract PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) $(TILE_FLOW)/abstract.tcl

$(SPARE_TILE_LIB_SS) $(SPARE_TILE_LEF) &: $(SPARE_TILE_DEF) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=ss CORNER_LIBS='$(LIBS_SS)' $(SPARE_TILE_ABSTRACT) > $(SPARE_TILE_BUILD)/abstract_ss.log 2>&1

$(SPARE_TILE_LIB_TT): $(SPARE_TILE_DEF) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=tt CORNER_LIBS='$(LIBS_TT)' $(SPARE_TILE_ABSTRACT) > $(SPARE_TILE_BUILD)/abstract_tt.log 2>&1

$(SPARE_TILE_LIB_FF): $(SPARE_TILE_DEF) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=ff CORNER_LIBS='$(LIBS_FF)' $(SPARE_TILE_ABSTRACT) > $(SPARE_TILE_BUILD)/abstract_ff.log 2>&1

$(SPARE_TILE_BUILD)/abstract/unchanged: $(SPARE_TILE_LEF) $(SPARE_TILE_LIB_SS) $(SPARE_TILE_LIB_TT) $(SPARE_TILE_LIB_FF) $(TILE_LEF)
	cmp $(TILE_LEF) $(SPARE_TILE_LEF)
	touch $@

# The project's own checks on the spare lane and tile
SPARE_CHECK_TILE = TILE_LAYOUT=$(SPARE_TILE_DEF) TILE_SPEF=$(SPARE_TILE_RESULTS)/6_final.spef CHECK_TILE_LEF=$(SPARE_TILE_LEF) \
                   CHECK_TILE_LIB_SS=$(SPARE_TILE_LIB_SS) CHECK_TILE_LIB_FF=$(SPARE_TILE_LIB_FF)

checks-spare: final-spare-tile spare-lane
	$(MAKE) checks CHECKS=$(BUILD)/checks/spare $(SPARE_CHECK_TILE) LANE_LAYOUT=$(SPARE_LANE_DEF) \
	    LANE_SPEF=$(SPARE_LANE_RESULTS)/6_final.spef LANE_CHAINS=$(SPARE_LANE_CHAINS) \
	    CHECK_LANE_RTL='$(addprefix build/dfe_lane_eco/source/,$(LANE_RTL))' CHECK_LANE_NETLIST=$(ECO_NETLIST)

$(SPARE_TILE_RESULTS)/6_final.spef: $(SPARE_TILE_RESULTS)/6_final.odb ;
$(SPARE_LANE_RESULTS)/6_final.spef: $(SPARE_LANE_RESULTS)/6_final.odb ;

# Reach of a grade's spares, which are placed with the logic: from every
# logic cell to the nearest spare of each kind, against the same limits
spare-reach-grade: $(TILE_FINAL_DEF) $(LANE_FINAL_DEF) eco/spare_reach.py
	@mkdir -p $(CHECKS)
	python3 eco/spare_reach.py $(TILE_FINAL_DEF) --limit 15 > $(CHECKS)/reach_tile.txt \
	    || { cat $(CHECKS)/reach_tile.txt; exit 1; }
	python3 eco/spare_reach.py $(LANE_FINAL_DEF) --limit 60 --group-limit 32 $(SPARE_GROUPS) > $(CHECKS)/reach_lane.txt \
	    || { cat $(CHECKS)/reach_lane.txt; exit 1; }
	@cat $(CHECKS)/reach_tile.txt $(CHECKS)/reach_lane.txt
