# Release 1.5: the timed command counts as armed until it acts, in metal on
# release 1.3's lane and on the 56 GBd grade's lane

R15_PATCH := eco/release_1_5.patch
R15_BUILD := $(BUILD)/dfe_lane_r15
R15_SOURCE := $(R15_BUILD)/source
R15_RTL := $(addprefix $(R15_SOURCE)/,$(LANE_RTL))

G56R15_PATCH := eco/release_1_5_g56.patch
G56R15_BUILD := $(BUILD)/dfe_lane_g56_r15
G56R15_SOURCE := $(G56R15_BUILD)/source
G56R15_RTL := $(addprefix $(G56R15_SOURCE)/,$(LANE_RTL))

.PHONY: r15-source

r15-source: $(R15_SOURCE)/applied $(G56R15_SOURCE)/applied

# Sources: release 1.3's and the grade's, each with the registers' patch,
# and the grade's with its own second patch
$(R15_BUILD)/inputs/source: FORCE
	$(call stamp,$@,$(R15_PATCH) $(METAL_PATCH) $(ECO_SOURCE_INPUTS))

$(R15_SOURCE)/applied: $(R15_BUILD)/inputs/source $(METAL_SOURCE)/applied
	rm -rf $(R15_SOURCE) && mkdir -p $(R15_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb $(METAL_SOURCE)/tests $(R15_SOURCE)/
	patch -d $(R15_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(R15_PATCH)
	touch $@

$(G56R15_BUILD)/inputs/source: FORCE
	$(call stamp,$@,$(G56R15_PATCH) $(R15_PATCH) $(G56_PATCH) $(METAL_PATCH) $(ECO_SOURCE_INPUTS))

$(G56R15_SOURCE)/applied: $(G56R15_BUILD)/inputs/source $(G56_SOURCE)/applied
	rm -rf $(G56R15_SOURCE) && mkdir -p $(G56R15_SOURCE)
	cp -r $(G56_SOURCE)/rtl $(G56_SOURCE)/model $(G56_SOURCE)/tb $(G56_SOURCE)/tests $(G56R15_SOURCE)/
	patch -d $(G56R15_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(R15_PATCH)
	patch -d $(G56R15_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(G56R15_PATCH)
	touch $@

$(R15_RTL): $(R15_SOURCE)/applied ;
$(G56R15_RTL): $(G56R15_SOURCE)/applied ;

# Synthesis of each patched lane with its grade's settings, for sign-off's
# equivalence of the patched layout
R15_SYNTH := $(R15_BUILD)/synth
R15_NETLIST := $(R15_SYNTH)/dfe_lane.v

$(R15_BUILD)/inputs/rtl: $(R15_SOURCE)/applied FORCE
	$(call stamp,$@,$(R15_RTL))

$(R15_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(R15_NETLIST): $(R15_BUILD)/inputs/rtl $(LANE_SYNTH_INPUTS) $(TILE_LIB_SS)
	$(call synthesize,dfe_lane,$(R15_RTL),$(PROJECT)/$(LANE_SDC),$(R15_SYNTH),$(TILE_LIB_SS) $(LANE_RAM_LIB),dfe_tile)

# Metal-only stage
# $(call r15_stage,START_ODB,CHAINS_IN,CHANGES,BUILD,RESULTS,START_SDC)
define r15_stage
@mkdir -p $(5) $(4)/orfs/logs/asap7/dfe_lane/base $(4)/orfs/reports/asap7/dfe_lane/base
rm -f $(5)/5_* $(5)/6_*
METAL_START=$(1) METAL_CHANGES=$(3) \
METAL_REPORT=$(4)/metal_report.txt METAL_DRC=$(4)/metal_drc.rpt \
METAL_CHAINS_IN=$(2) METAL_CHAINS_OUT=$(5)/scan_chains.txt \
METAL_RESULT=$(5)/5_route.odb.new FASTROUTE_TCL=$(PROJECT)/$(LANE_FLOW)/fastroute.tcl \
MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
$(ROUTER_RUN) eco/metal.tcl > $(4)/metal.log 2>&1 || { tail -30 $(4)/metal.log; exit 1; }
cp $(6) $(5)/5_route.sdc
mv $(5)/5_route.odb.new $(5)/5_route.odb
endef

R15_RESULTS := $(R15_BUILD)/orfs/results/asap7/dfe_lane/base
R15_DEF := $(R15_BUILD)/final.def
R15_GDS := $(R15_BUILD)/final.gds
R15_CHAINS := $(R15_BUILD)/scan_chains.txt
R15_ORFS = $(SPARE_LANE_ORFS) WORK_HOME=$(R15_BUILD)/orfs

.PHONY: synth-r15 r15-lane final-r15 checks-r15

synth-r15: $(R15_NETLIST)
r15-lane: $(R15_RESULTS)/5_route.odb
final-r15: $(R15_DEF) $(R15_GDS) $(R15_CHAINS) $(R15_BUILD)/final.png $(R15_BUILD)/base_layers.txt

$(R15_RESULTS)/5_route.odb: $(METAL_RESULTS)/6_final.odb $(METAL_CHAINS) eco/release_1_5.tcl eco/metal.tcl $(LANE_FLOW)/fastroute.tcl
	$(call r15_stage,$(METAL_RESULTS)/6_final.odb,$(METAL_CHAINS),eco/release_1_5.tcl,$(R15_BUILD),$(R15_RESULTS),$(METAL_RESULTS)/5_route.sdc)

# Fill, extraction and GDS as in the lane's flow
$(R15_RESULTS)/6_final.odb: $(R15_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(SPARE_TILE_GDS) \
                           $(SPARE_TILE_BUILD)/abstract/unchanged
	rm -f $(R15_RESULTS)/6_*
	$(R15_ORFS) do-finish do-gds

$(R15_DEF): $(R15_RESULTS)/6_final.odb
	cp $(R15_RESULTS)/6_final.def $@

$(R15_GDS): $(R15_RESULTS)/6_final.odb
	cp $(R15_RESULTS)/6_final.gds $@

$(R15_CHAINS): $(R15_RESULTS)/5_route.odb
	cp $(R15_RESULTS)/scan_chains.txt $@

$(R15_RESULTS)/6_final.spef: $(R15_RESULTS)/6_final.odb ;

$(R15_BUILD)/final.png: $(R15_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(SPARE_TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(R15_BUILD)/final_picture.log 2>&1

# Base layers of release 1.3's lane and of release 1.5
$(R15_BUILD)/base_layers.txt: $(METAL_GDS) $(R15_GDS) eco/base_layers.py
	$(KLAYOUT_PYTHON) eco/base_layers.py $(METAL_GDS) $(R15_GDS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The project's own checks on release 1.5's lane, with the armed-edge test
# on its RTL and on both of its netlists
checks-r15: final-r15 final-spare-tile
	$(MAKE) armed-edge CHECKS=$(BUILD)/checks/r15 CHECK_LANE_RTL='$(addprefix build/dfe_lane_r15/source/,$(LANE_RTL))'
	$(MAKE) checks CHECKS=$(BUILD)/checks/r15 $(SPARE_CHECK_TILE) LANE_LAYOUT=$(R15_DEF) \
	    LANE_SPEF=$(R15_RESULTS)/6_final.spef LANE_CHAINS=$(R15_CHAINS) \
	    CHECK_LANE_RTL='$(addprefix build/dfe_lane_r15/source/,$(LANE_RTL))' CHECK_LANE_NETLIST=$(R15_NETLIST)

# The grade's lane, from its routed database
ifeq ($(GRADE),g56)
G56R15_SYNTH := $(G56R15_BUILD)/synth
G56R15_NETLIST := $(G56R15_SYNTH)/dfe_lane.v
G56R15_RESULTS := $(G56R15_BUILD)/orfs/results/asap7/dfe_lane/base
G56R15_DEF := $(G56R15_BUILD)/final.def
G56R15_GDS := $(G56R15_BUILD)/final.gds
G56R15_CHAINS := $(G56R15_BUILD)/scan_chains.txt
G56R15_ORFS = $(LANE_ORFS) WORK_HOME=$(G56R15_BUILD)/orfs

.PHONY: synth-g56-r15 g56-r15-lane final-g56-r15

synth-g56-r15: $(G56R15_NETLIST)
g56-r15-lane: $(G56R15_RESULTS)/5_route.odb
final-g56-r15: $(G56R15_DEF) $(G56R15_GDS) $(G56R15_CHAINS) $(G56R15_BUILD)/final.png $(G56R15_BUILD)/base_layers.txt

$(G56R15_BUILD)/inputs/rtl: $(G56R15_SOURCE)/applied FORCE
	$(call stamp,$@,$(G56R15_RTL))

$(G56R15_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(G56R15_NETLIST): $(G56R15_BUILD)/inputs/rtl $(LANE_SYNTH_INPUTS) $(TILE_LIB_SS)
	$(call synthesize,dfe_lane,$(G56R15_RTL),$(PROJECT)/$(LANE_SDC),$(G56R15_SYNTH),$(TILE_LIB_SS) $(LANE_RAM_LIB),dfe_tile)

$(G56R15_RESULTS)/5_route.odb: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/scan_chains.txt eco/release_1_5_g56.tcl eco/metal.tcl \
                               $(LANE_FLOW)/fastroute.tcl
	$(call r15_stage,$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/scan_chains.txt,eco/release_1_5_g56.tcl,$(G56R15_BUILD),$(G56R15_RESULTS),$(LANE_RESULTS)/5_route.sdc)

$(G56R15_RESULTS)/6_final.odb: $(G56R15_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(TILE_GDS)
	rm -f $(G56R15_RESULTS)/6_*
	$(G56R15_ORFS) do-finish do-gds

$(G56R15_DEF): $(G56R15_RESULTS)/6_final.odb
	cp $(G56R15_RESULTS)/6_final.def $@

$(G56R15_GDS): $(G56R15_RESULTS)/6_final.odb
	cp $(G56R15_RESULTS)/6_final.gds $@

$(G56R15_CHAINS): $(G56R15_RESULTS)/5_route.odb
	cp $(G56R15_RESULTS)/scan_chains.txt $@

$(G56R15_RESULTS)/6_final.spef $(G56R15_RESULTS)/6_final.v: $(G56R15_RESULTS)/6_final.odb ;

$(G56R15_BUILD)/final.png: $(G56R15_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(G56R15_BUILD)/final_picture.log 2>&1

$(G56R15_BUILD)/base_layers.txt: $(LANE_FINAL_GDS) $(G56R15_GDS) eco/base_layers.py
	$(KLAYOUT_PYTHON) eco/base_layers.py $(LANE_FINAL_GDS) $(G56R15_GDS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

endif

# The project's own checks on the grade's release 1.5 lane
.PHONY: checks-g56-r15

G56R15_CHECK_RTL := $(addprefix build/dfe_lane_g56_r15/source/,$(LANE_RTL))

checks-g56-r15:
	$(MAKE) GRADE=g56 final-g56-r15 synth-g56-r15
	$(MAKE) -k GRADE=g56 armed-edge ring-idle-reset checks reset-flood CHECKS=$(BUILD)/checks/g56_r15 \
	    FOUR_STATE=$(BUILD)/checks/g56_r15/four_state CHECK_LANE_RTL='$(G56R15_CHECK_RTL)' \
	    CHECK_LANE_NETLIST=$(BUILD)/dfe_lane_g56_r15/synth/dfe_lane.v LANE_LAYOUT=$(BUILD)/dfe_lane_g56_r15/final.def \
	    LANE_SPEF=$(BUILD)/dfe_lane_g56_r15/orfs/results/asap7/dfe_lane/base/6_final.spef \
	    LANE_CHAINS=$(BUILD)/dfe_lane_g56_r15/scan_chains.txt

# The changed logic's own tests on each patched RTL alone
.PHONY: armed-edge-r15 armed-edge-g56-r15 ring-idle-reset-g56-r15

R15_CHECK_RTL := $(addprefix build/dfe_lane_r15/source/,$(LANE_RTL))

armed-edge-r15: $(R15_SOURCE)/applied
	$(MAKE) armed-edge CHECKS=$(BUILD)/checks/r15_rtl CHECK_LANE_RTL='$(R15_CHECK_RTL)'

armed-edge-g56-r15: $(G56R15_SOURCE)/applied
	$(MAKE) GRADE=g56 armed-edge CHECKS=$(BUILD)/checks/g56_r15_rtl CHECK_LANE_RTL='$(G56R15_CHECK_RTL)'

ring-idle-reset-g56-r15: $(G56R15_SOURCE)/applied
	$(MAKE) GRADE=g56 ring-idle-reset CHECKS=$(BUILD)/checks/g56_r15_rtl CHECK_LANE_RTL='$(G56R15_CHECK_RTL)'
