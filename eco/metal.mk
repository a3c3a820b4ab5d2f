# Release 1.3 as a metal-only ECO on the spare lane

.PHONY: metal-source synth-metal metal-lane final-metal checks-metal base-layers metal-exceptions

METAL_PATCH := eco/release_1_3.patch
METAL_BUILD := $(BUILD)/dfe_lane_metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(LANE_RTL))
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_NETLIST := $(METAL_SYNTH)/dfe_lane.v
METAL_RESULTS := $(METAL_BUILD)/orfs/results/asap7/dfe_lane/base
METAL_DEF := $(METAL_BUILD)/final.def
METAL_GDS := $(METAL_BUILD)/final.gds
METAL_CHAINS := $(METAL_BUILD)/scan_chains.txt
METAL_ORFS = $(SPARE_LANE_ORFS) WORK_HOME=$(METAL_BUILD)/orfs

metal-source: $(METAL_SOURCE)/applied
synth-metal: $(METAL_NETLIST)
metal-lane: $(METAL_RESULTS)/5_route.odb
final-metal: $(METAL_DEF) $(METAL_GDS) $(METAL_CHAINS) $(METAL_BUILD)/final.png $(METAL_BUILD)/base_layers.txt

# Sources of release 1.3: release 1.2's patched sources with the second patch
$(METAL_BUILD)/inputs/source: FORCE
	$(call stamp,$@,$(METAL_PATCH) $(ECO_SOURCE_INPUTS))

$(METAL_SOURCE)/applied: $(METAL_BUILD)/inputs/source $(ECO_SOURCE)/applied
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(METAL_PATCH)
	touch $@

$(METAL_RTL): $(METAL_SOURCE)/applied ;

# Sources of the 56 GBd grade: release 1.3's with the grade's own patch
G56_PATCH := eco/release_1_4.patch
G56_BUILD := $(BUILD)/dfe_lane_g56
G56_SOURCE := $(G56_BUILD)/source
G56_RTL := $(addprefix $(G56_SOURCE)/,$(LANE_RTL))

$(G56_BUILD)/inputs/source: FORCE
	$(call stamp,$@,$(G56_PATCH) $(METAL_PATCH) $(ECO_SOURCE_INPUTS))

$(G56_SOURCE)/applied: $(G56_BUILD)/inputs/source $(METAL_SOURCE)/applied
	rm -rf $(G56_SOURCE) && mkdir -p $(G56_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb $(METAL_SOURCE)/tests $(G56_SOURCE)/
	patch -d $(G56_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(G56_PATCH)
	touch $@

$(G56_RTL): $(G56_SOURCE)/applied ;

$(METAL_BUILD)/inputs/rtl: $(METAL_SOURCE)/applied FORCE
	$(call stamp,$@,$(METAL_RTL))

# Synthesis of release 1.3 with the lane's settings, for sign-off's
# equivalence of the patched layout
$(METAL_NETLIST): private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(METAL_NETLIST): $(METAL_BUILD)/inputs/rtl $(LANE_SYNTH_INPUTS) $(TILE_LIB_SS)
	$(call synthesize,dfe_lane,$(METAL_RTL),$(PROJECT)/$(LANE_SDC),$(METAL_SYNTH),$(TILE_LIB_SS) $(LANE_RAM_LIB),dfe_tile)

# Metal-only stage on the spare lane
# The change list names the gates it rewires and the spares it takes by
# their kind and the logic they join.
METAL_STAGE_INPUTS := $(SPARE_LANE_RESULTS)/6_final.odb $(SPARE_LANE_CHAINS) eco/release_1_3.tcl eco/metal.tcl $(LANE_FLOW)/fastroute.tcl

$(METAL_RESULTS)/5_route.odb: $(METAL_STAGE_INPUTS)
	@mkdir -p $(METAL_RESULTS) $(METAL_BUILD)/orfs/logs/asap7/dfe_lane/base $(METAL_BUILD)/orfs/reports/asap7/dfe_lane/base
	rm -f $(METAL_RESULTS)/5_* $(METAL_RESULTS)/6_*
	METAL_START=$(SPARE_LANE_RESULTS)/6_final.odb METAL_CHANGES=eco/release_1_3.tcl \
	METAL_REPORT=$(METAL_BUILD)/metal_report.txt METAL_DRC=$(METAL_BUILD)/metal_drc.rpt \
	METAL_CHAINS_IN=$(SPARE_LANE_CHAINS) METAL_CHAINS_OUT=$(METAL_RESULTS)/scan_chains.txt \
	METAL_RESULT=$(METAL_RESULTS)/5_route.odb.new FASTROUTE_TCL=$(PROJECT)/$(LANE_FLOW)/fastroute.tcl \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	$(ROUTER_RUN) eco/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 || { tail -30 $(METAL_BUILD)/metal.log; exit 1; }
	cp $(SPARE_LANE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	mv $@.new $@

# Fill, extraction and GDS as in the lane's flow
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/5_route.odb $(LANE_BUILD)/inputs/final $(SPARE_TILE_GDS) \
                             $(SPARE_TILE_BUILD)/abstract/unchanged
	rm -f $(METAL_RESULTS)/6_*
	$(METAL_ORFS) do-finish do-gds

$(METAL_DEF): $(METAL_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/6_final.def $@

$(METAL_GDS): $(METAL_RESULTS)/6_final.odb
	cp $(METAL_RESULTS)/6_final.gds $@

$(METAL_CHAINS): $(METAL_RESULTS)/5_route.odb
	cp $(METAL_RESULTS)/scan_chains.txt $@

$(METAL_BUILD)/final.png: $(METAL_DEF) $(LANE_FLOW)/picture.tcl
	LEFS='$(LEFS) $(SPARE_TILE_LEF) $(LANE_RAM_LEF)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) $(LANE_FLOW)/picture.tcl > $(METAL_BUILD)/final_picture.log 2>&1

# Base layers of the spare lane and of release 1.3
# The check first runs on a copy with one planted active shape, which it
# must report, and then on the two layouts.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

base-layers: $(METAL_BUILD)/base_layers.txt

$(METAL_BUILD)/base_layers.txt: $(SPARE_LANE_GDS) $(METAL_GDS) eco/base_layers.py
	if $(KLAYOUT_PYTHON) eco/base_layers.py --plant $(SPARE_LANE_GDS) $(METAL_GDS) > $(METAL_BUILD)/base_layers_planted.txt; then \
	    echo "base_layers: the planted shape was not found"; exit 1; fi
	grep -q '^DIFFERS 11/0 active: 1 shapes' $(METAL_BUILD)/base_layers_planted.txt
	$(KLAYOUT_PYTHON) eco/base_layers.py $(SPARE_LANE_GDS) $(METAL_GDS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The project's own checks on release 1.3's lane
checks-metal: final-metal final-spare-tile
	$(MAKE) saturate prove-samples
	$(MAKE) checks CHECKS=$(BUILD)/checks/metal $(SPARE_CHECK_TILE) LANE_LAYOUT=$(METAL_DEF) \
	    LANE_SPEF=$(METAL_RESULTS)/6_final.spef LANE_CHAINS=$(METAL_CHAINS) \
	    CHECK_LANE_RTL='$(addprefix build/dfe_lane_metal/source/,$(LANE_RTL))' CHECK_LANE_NETLIST=$(METAL_NETLIST)

$(METAL_RESULTS)/6_final.spef: $(METAL_RESULTS)/6_final.odb ;

# Pictures of the spares' places for the record: the tile and release
# 1.3's lane, with the spares in red and those the fix uses in blue
.PHONY: spare-pictures

spare-pictures: $(SPARE_TILE_BUILD)/spares.png $(METAL_BUILD)/spares.png

# $(call spare_picture,LEFS,DEF,FOLDER,WIDTH,USED_REPORT)
define spare_picture
LEFS='$(1)' DEF_FILE=$(2) IMAGE_FILE=$(3)/spares_plain.png IMAGE_WIDTH=$(4) USED_REPORT=$(5) \
SPARE_RECTS=$(3)/spares.draw USED_RECTS=$(3)/spares_used.draw \
    $(PICTURE) eco/spare_picture.tcl > $(3)/spare_picture.log 2>&1 || { tail -20 $(3)/spare_picture.log; exit 1; }
convert $(3)/spares_plain.png -fill none -stroke red -strokewidth 2 -draw "$$(cat $(3)/spares.draw)" \
    -stroke blue -draw "$$(cat $(3)/spares_used.draw)" $@
endef

$(SPARE_TILE_BUILD)/spares.png: $(SPARE_TILE_DEF) eco/spare_picture.tcl
	$(call spare_picture,$(LEFS),$<,$(SPARE_TILE_BUILD),800,)

$(METAL_BUILD)/spares.png: $(METAL_DEF) $(METAL_BUILD)/metal_report.txt eco/spare_picture.tcl
	$(call spare_picture,$(LEFS) $(SPARE_TILE_LEF) $(LANE_RAM_LEF),$<,$(METAL_BUILD),3000,$(METAL_BUILD)/metal_report.txt)

# Proof of HIST_SAMPLES's next state on release 1.3's RTL (every count,
# not only those the saturate test forces), then the same proof on six
# mutants of the change, each of which must be refused
.PHONY: prove-samples

prove-samples: $(METAL_SOURCE)/applied
	python3 eco/formal/prove_samples.py --rtl $(METAL_SOURCE)/rtl --work $(METAL_BUILD)/prove
	python3 eco/formal/prove_samples.py --rtl $(METAL_SOURCE)/rtl --work $(METAL_BUILD)/prove --mutants

# HIST_SAMPLES across 2^32 - 1, on release 1.3's RTL and on its two
# netlists (synthesized, and the metal ECO's layout with the spare tile)
.PHONY: saturate saturate-rtl saturate-netlist

METAL_SATURATE = SIMULATE='$(SIMULATE_COMMAND)' NETLIST_SIMULATION='$(NETLIST_SIMULATION)' \
                 SIMULATION_SECONDS=$(SIMULATION_SECONDS) bash $(METAL_SOURCE)/tests/run_saturate.sh

saturate: saturate-rtl saturate-netlist

saturate-rtl: $(METAL_SOURCE)/applied
	$(METAL_SATURATE) --build $(METAL_BUILD)/saturate/rtl rtl $(METAL_SOURCE)/rtl

saturate-netlist: $(METAL_SOURCE)/applied $(CELL_MODELS) $(METAL_NETLIST) $(METAL_RESULTS)/6_final.v $(SPARE_TILE_NETLIST) $(TILE_NETLIST)
	$(METAL_SATURATE) --build $(METAL_BUILD)/saturate/synthesized netlist $(METAL_NETLIST) $(TILE_NETLIST) $(CELL_MODELS)
	$(METAL_SATURATE) --build $(METAL_BUILD)/saturate/layout netlist $(METAL_RESULTS)/6_final.v $(SPARE_TILE_NETLIST) $(CELL_MODELS)
