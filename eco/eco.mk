# Release 1.2 as an ECO on release 1.1's routed lane

.PHONY: eco-source synth-eco eco-changes eco-lane final-eco checks-eco eco-exceptions eco-picture

ECO_PATCH := eco/release_1_2.patch
ECO_BUILD := $(BUILD)/dfe_lane_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(LANE_RTL))
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/dfe_lane.v
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/dfe_lane/base
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_CHAINS := $(ECO_BUILD)/scan_chains.txt
ECO_PICTURE := $(ECO_BUILD)/final.png
ECO_ORFS = $(LANE_ORFS) WORK_HOME=$(ECO_BUILD)/orfs

eco-source: $(ECO_SOURCE)/applied
synth-eco: $(ECO_NETLIST)
eco-changes: $(ECO_BUILD)/changes.tcl
eco-lane: $(ECO_RESULTS)/5_route.odb
final-eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_CHAINS) $(ECO_PICTURE)

# Sources of release 1.2
# Release 1.1's sources stay as they are. A copy of them takes the patch, and
# the copy is remade whenever the patch or a source changes.
ECO_SOURCE_INPUTS := $(ECO_PATCH) $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*/*.sv tests/*.py tests/*.sh tests/*.rst)) \
                     $(sort $(shell find tests/cases -type f 2>/dev/null))

$(ECO_BUILD)/inputs/source: FORCE
	$(call stamp,$@,$(ECO_SOURCE_INPUTS))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/inputs/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_RTL): $(ECO_SOURCE)/applied ;

$(ECO_BUILD)/inputs/rtl: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$@,$(ECO_RTL))

# Synthesis of release 1.2, with the lane's settings
$(ECO_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(ECO_NETLIST): $(ECO_BUILD)/inputs/rtl $(LANE_SYNTH_INPUTS) $(TILE_LIB_SS)
	$(call synthesize,dfe_lane,$(ECO_RTL),$(PROJECT)/$(LANE_SDC),$(ECO_SYNTH),$(TILE_LIB_SS) $(LANE_RAM_LIB),dfe_tile)

# Change list
# Registers whose next state differs between the two netlists, by simulation
# and by proof, and their cones from the new netlist. A net of the new cone
# that is proved equal to a net of release 1.1 is taken from the routed
# database instead of copied.
ECO_LIBERTY := $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
ECO_MACROS := --macro dfe_tile=cc_data_o,dec_o,err_o,map_o,mon_bin_o,mon_level_o,scan_out,td_o \
              --macro fakeram7_256x32=rd_out

$(ECO_BUILD)/start_instances.txt: $(LANE_RESULTS)/6_final.odb eco/instances.tcl
	@mkdir -p $(ECO_BUILD)
	ODB_FILE=$< INSTANCE_FILE=$@ $(ROUTER_RUN) eco/instances.tcl > $(ECO_BUILD)/instances.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/instances.log; exit 1; }

$(ECO_BUILD)/changes.tcl: $(LANE_NETLIST) $(ECO_NETLIST) $(ECO_BUILD)/start_instances.txt eco/cones.py
	rm -rf $(ECO_BUILD)/prove
	python3 eco/cones.py $(LANE_NETLIST) $(ECO_NETLIST) --liberty $(ECO_LIBERTY) $(ECO_MACROS) \
	    --available $(ECO_BUILD)/start_instances.txt --prove-dir $(ECO_BUILD)/prove \
	    --out $@ --report $(ECO_BUILD)/cones.txt

# ECO stage on the routed database of release 1.1
ECO_STAGE_INPUTS := $(LANE_RESULTS)/6_final.odb $(ECO_BUILD)/changes.tcl $(LANE_BUILD)/scan_chains.txt \
                    eco/eco.tcl $(LANE_FLOW)/fastroute.tcl $(LANE_SDC) tools/timer.tcl

$(ECO_RESULTS)/5_route.odb: $(ECO_STAGE_INPUTS) $(TILE_LIB_SS) $(TILE_LIB_FF)
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/orfs/logs/asap7/dfe_lane/base $(ECO_BUILD)/orfs/reports/asap7/dfe_lane/base
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	ECO_START=$(LANE_RESULTS)/6_final.odb ECO_CHANGES=$(ECO_BUILD)/changes.tcl \
	ECO_CHAINS_IN=$(LANE_BUILD)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	ECO_REPORT=$(ECO_BUILD)/eco_report.txt ECO_DRC=$(ECO_BUILD)/eco_drc.rpt ECO_RESULT=$(ECO_RESULTS)/5_route.odb.new \
	ECO_DONT_USE='$(FLOW_DONT_USE)' SLOW_LIBS='$(LIBS_SS) $(TILE_LIB_SS) $(LANE_RAM_LIB)' FAST_LIBS='$(LIBS_FF) $(TILE_LIB_FF) $(LANE_RAM_LIB)' SDC_FILE=$(PROJECT)/$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	FASTROUTE_TCL=$(PROJECT)/$(LANE_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	$(ROUTER_RUN) eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	cp $(LANE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@

$(ECO_RESULTS)/5_route.sdc: $(ECO_RESULTS)/5_route.odb ;

# Fill, extraction and GDS as in the lane's flow
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(TILE_GDS)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish do-gds

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_CHAINS): $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/scan_chains.txt $@

$(ECO_PICTURE): $(ECO_FINAL_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(ECO_BUILD)/final_picture.log 2>&1

# The project's own checks on the ECO layout, beside those on release 1.1's
checks-eco: final-eco
	$(MAKE) checks CHECKS=$(BUILD)/checks/eco LANE_LAYOUT=$(ECO_FINAL_DEF) LANE_SPEF=$(ECO_RESULTS)/6_final.spef \
	    LANE_CHAINS=$(ECO_CHAINS) CHECK_LANE_RTL='$(addprefix build/dfe_lane_eco/source/,$(LANE_RTL))' \
	    CHECK_LANE_NETLIST=$(ECO_NETLIST)

$(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

# Frozen exceptions for sign-off, written from the ECO stage's report and
# committed. Rerun after a change of the ECO.
eco-exceptions: $(ECO_RESULTS)/5_route.odb eco/exceptions.py
	python3 eco/exceptions.py $(ECO_BUILD)/eco_report.txt signoff/dfe_lane_eco.frozen.toml

# Picture of the ECO's region for the record, new cells highlighted
eco-picture: $(ECO_BUILD)/eco_cells.png

$(ECO_BUILD)/eco_cells.png: $(ECO_FINAL_DEF) eco/picture.tcl
	LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< ECO_REPORT=$(ECO_BUILD)/eco_report.txt \
	IMAGE_FILE=$(ECO_BUILD)/eco_region.png RECT_FILE=$(ECO_BUILD)/eco_cells.draw \
	    $(PICTURE) eco/picture.tcl > $(ECO_BUILD)/eco_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_picture.log; exit 1; }
	convert $(ECO_BUILD)/eco_region.png -fill red -stroke red -draw "$$(cat $(ECO_BUILD)/eco_cells.draw)" $@
