# Lane build: synthesis, layout and views of each level

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth-tile place-tile cts-tile groute-tile route-tile final-tile abstract-tile equiv-tile ci-tile

# Speed grade
# Without GRADE the make builds release 1.1 and the releases on it. GRADE=g56
# builds the 56 GBd grade from release 1.3's patched sources, in folders of
# its own, with its own constraints and a settings file beside each level's
# config.mk. The grade's tile is release 1.3's RTL, and its lane carries one
# more patch (eco/release_1_4.patch).
GRADE ?=
GRADES := g56
ifeq ($(GRADE),)
GRADE_TAG :=
GRADE_PERIOD := 0.9033
GRADE_SOURCE := .
GRADE_SOURCE_READY :=
TILE_SOURCE := .
TILE_SOURCE_READY :=
else ifneq ($(filter $(GRADE),$(GRADES)),)
GRADE_TAG := _$(GRADE)
GRADE_PERIOD := 0.8571
GRADE_SOURCE := build/dfe_lane$(GRADE_TAG)/source
GRADE_SOURCE_READY := $(BUILD)/dfe_lane$(GRADE_TAG)/source/applied
TILE_SOURCE := build/dfe_lane_metal/source
TILE_SOURCE_READY := $(BUILD)/dfe_lane_metal/source/applied
else
$(error GRADE must be empty or one of $(GRADES), not $(GRADE))
endif

# Tile sources and flow
TILE_RTL := $(patsubst ./%,%,$(addprefix $(TILE_SOURCE)/,rtl/dfe_pkg.sv rtl/dfe_clock_gate.sv $(sort $(wildcard rtl/dfe_tile*.sv))))
TILE_SDC := constraints/dfe_tile$(GRADE_TAG).func.sdc
TILE_FLOW := flow/dfe_tile
TILE_CONFIG := $(TILE_FLOW)/$(or $(GRADE),config).mk

# Tile results
TILE_SYNTH := $(BUILD)/synth_tile$(GRADE_TAG)
TILE_NETLIST := $(TILE_SYNTH)/dfe_tile.v
TILE_BUILD := $(BUILD)/dfe_tile$(GRADE_TAG)
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/dfe_tile/base
TILE_PLACED := $(TILE_BUILD)/placed.def
TILE_FINAL_DEF := $(TILE_BUILD)/final.def
TILE_FINAL_GDS := $(TILE_BUILD)/final.gds
TILE_FINAL_NETLIST := $(TILE_BUILD)/final.v
TILE_FINAL_PICTURE := $(TILE_BUILD)/final.png
TILE_PICTURE := $(TILE_BUILD)/placed.png
TILE_LEF := $(TILE_BUILD)/abstract/dfe_tile.lef
TILE_LIB_SS := $(TILE_BUILD)/abstract/dfe_tile_ss.lib
TILE_LIB_TT := $(TILE_BUILD)/abstract/dfe_tile_tt.lib
TILE_LIB_FF := $(TILE_BUILD)/abstract/dfe_tile_ff.lib

TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD)/orfs \
            PROJECT=$(PROJECT) TILE_NETLIST=$(TILE_NETLIST) $(call orfs_given_netlist,$(TILE_RESULTS)) \
            CTS_ARGS='$(call tree_options,$$(TILE_TREE_SKEW),$$(TILE_TREE_SLEW))'

synth-tile: $(TILE_NETLIST)
place-tile: $(TILE_PLACED) $(TILE_PICTURE)
cts-tile: $(TILE_RESULTS)/4_cts.odb
groute-tile: $(TILE_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_FINAL_DEF) $(TILE_FINAL_GDS) $(TILE_FINAL_NETLIST) $(TILE_FINAL_PICTURE)
abstract-tile: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)
ci-tile: $(TILE_PLACED)

# The placed netlist against the RTL, in operation (scan_en at 0)
equiv-tile: $(TILE_RESULTS)/3_place.odb
	$(call equivalence,dfe_tile,$(addprefix $(PROJECT)/,$(TILE_RTL)),$<,$(TILE_BUILD)/equivalence,scan_en=0,scan_out)

# Inputs of each tile stage, by content
# A grade adds its settings file to every stage, and the spare cells'
# scripts to placement.
GRADE_CONFIG = $(if $(GRADE),$(1)/$(GRADE).mk)
GRADE_SPARES := $(if $(GRADE),eco/spares_placed.tcl eco/spare_plan.py eco/spare_plan_joint.py)
TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk
TILE_FLOORPLAN_INPUTS := $(TILE_FLOW)/config.mk $(call GRADE_CONFIG,$(TILE_FLOW)) $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl \
                         $(TILE_FLOW)/post_floorplan.tcl flow/common/scan.tcl tools/tools.mk
TILE_PLACE_INPUTS := $(TILE_FLOW)/config.mk $(call GRADE_CONFIG,$(TILE_FLOW)) $(TILE_FLOW)/post_global_place.tcl \
                     $(TILE_FLOW)/post_detail_place.tcl flow/common/scan.tcl flow/common/checks.tcl $(GRADE_SPARES)
TILE_CTS_INPUTS := $(TILE_FLOW)/config.mk $(call GRADE_CONFIG,$(TILE_FLOW)) $(TILE_FLOW)/parasitics.tcl \
                   $(TILE_FLOW)/post_cts.tcl $(TILE_SDC) tools/tools.mk
TILE_GROUTE_INPUTS := $(TILE_FLOW)/config.mk $(call GRADE_CONFIG,$(TILE_FLOW))
TILE_ROUTE_INPUTS := $(TILE_FLOW)/config.mk $(call GRADE_CONFIG,$(TILE_FLOW))

# A grade's sources are release 1.3's, patched in the build.
ifneq ($(GRADE),)
$(TILE_BUILD)/inputs/synth: $(TILE_SOURCE_READY)
endif

$(TILE_BUILD)/inputs/synth: FORCE
	$(call stamp,$@,$(TILE_SYNTH_INPUTS))

$(TILE_BUILD)/inputs/floorplan: FORCE
	$(call stamp,$@,$(TILE_FLOORPLAN_INPUTS))

$(TILE_BUILD)/inputs/place: FORCE
	$(call stamp,$@,$(TILE_PLACE_INPUTS))

$(TILE_BUILD)/inputs/cts: FORCE
	$(call stamp,$@,$(TILE_CTS_INPUTS))

$(TILE_BUILD)/inputs/groute: FORCE
	$(call stamp,$@,$(TILE_GROUTE_INPUTS))

$(TILE_BUILD)/inputs/route: FORCE
	$(call stamp,$@,$(TILE_ROUTE_INPUTS))

# Tile synthesis
$(TILE_NETLIST): $(TILE_BUILD)/inputs/synth
	$(call synthesize,dfe_tile,$(addprefix $(PROJECT)/,$(TILE_RTL)),$(PROJECT)/$(TILE_SDC),$(TILE_SYNTH))

# Tile floorplan and placement
# The flow takes our netlist and constraints as its own synthesis results.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	$(call copy_if_changed,$<,$@)

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC)
	$(call copy_if_changed,$<,$@)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_BUILD)/inputs/floorplan
	rm -f $(TILE_RESULTS)/1_synth.* $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	$(TILE_ORFS) floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/inputs/place
	rm -f $(TILE_RESULTS)/3_*
	$(TILE_ORFS) -o $(TILE_RESULTS)/2_floorplan.odb -o $(TILE_RESULTS)/2_floorplan.sdc place

# Tile clock tree
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/inputs/cts
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_ORFS) -o $(TILE_RESULTS)/3_place.odb -o $(TILE_RESULTS)/3_place.sdc cts

# Tile routing
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/inputs/groute
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_ORFS) -o $(TILE_RESULTS)/4_cts.odb -o $(TILE_RESULTS)/4_cts.sdc grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_BUILD)/inputs/route
	rm -f $(TILE_RESULTS)/5_2_* $(TILE_RESULTS)/5_3_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_*
	$(TILE_ORFS) -o $(TILE_RESULTS)/4_cts.odb -o $(TILE_RESULTS)/4_cts.sdc -o $(TILE_RESULTS)/5_1_grt.odb route

# Tile final layout: fill, GDS, and the DEF and netlist for sign-off and the lane
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_ORFS) -o $(TILE_RESULTS)/4_cts.odb -o $(TILE_RESULTS)/4_cts.sdc -o $(TILE_RESULTS)/5_1_grt.odb \
	    -o $(TILE_RESULTS)/5_route.odb -o $(TILE_RESULTS)/5_route.sdc finish

$(TILE_FINAL_DEF) $(TILE_FINAL_GDS) $(TILE_FINAL_NETLIST) &: $(TILE_RESULTS)/6_final.gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL_DEF)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL_GDS)
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL_NETLIST)

$(TILE_PLACED): $(TILE_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(ROUTER_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(TILE_BUILD)/placed_def.log 2>&1
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_BUILD)/scan_chains.txt

$(TILE_PICTURE): $(TILE_PLACED)
	LEFS='$(LEFS)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) flow/common/picture.tcl > $(TILE_BUILD)/picture.log 2>&1

$(TILE_FINAL_PICTURE): $(TILE_FINAL_DEF)
	LEFS='$(LEFS)' DEF_FILE=$< IMAGE_FILE=$@ $(PICTURE) flow/common/picture.tcl > $(TILE_BUILD)/final_picture.log 2>&1

# Tile abstract, one corner a session
# The views come from the final layout. CI takes them from the placement,
# which it reaches in a minute (TILE_VIEW_STAGE=place).
TILE_VIEW_STAGE ?= final
ifeq ($(TILE_VIEW_STAGE),place)
TILE_VIEW_FROM := $(TILE_RESULTS)/3_place.odb
TILE_VIEW_DB := $(TILE_RESULTS)/3_place.odb
else
TILE_VIEW_FROM := $(TILE_FINAL_DEF)
TILE_VIEW_DB := $(TILE_RESULTS)/6_final.odb
endif

TILE_ABSTRACT = ODB_FILE=$(TILE_VIEW_DB) VIEW_STAGE=$(TILE_VIEW_STAGE) SDC_FILE=$(PROJECT)/$(TILE_SDC) \
                ABSTRACT_DIR=$(TILE_BUILD)/abstract PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) $(TILE_FLOW)/abstract.tcl

$(TILE_LIB_SS) $(TILE_LEF) &: $(TILE_VIEW_FROM) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=ss CORNER_LIBS='$(LIBS_SS)' $(TILE_ABSTRACT) > $(TILE_BUILD)/abstract_ss.log 2>&1

$(TILE_LIB_TT): $(TILE_VIEW_FROM) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=tt CORNER_LIBS='$(LIBS_TT)' $(TILE_ABSTRACT) > $(TILE_BUILD)/abstract_tt.log 2>&1

$(TILE_LIB_FF): $(TILE_VIEW_FROM) $(TILE_FLOW)/abstract.tcl tools/timer.tcl
	CORNER_NAME=ff CORNER_LIBS='$(LIBS_FF)' $(TILE_ABSTRACT) > $(TILE_BUILD)/abstract_ff.log 2>&1

# A grade's lane builds in folders of its own. Its sources, settings and
# inputs follow the lane's make file below.
ifneq ($(GRADE),)
override TILE_GDS := $(TILE_BUILD)/final.gds
override LANE_BUILD := $(BUILD)/dfe_lane$(GRADE_TAG)
override LANE_SYNTH := $(LANE_BUILD)/synth
override LANE_SDC := constraints/dfe_lane$(GRADE_TAG).func.sdc
endif

-include flow/dfe_lane/lane.mk
include eco/eco.mk
include eco/spare.mk
include eco/metal.mk
include eco/release_1_5.mk
include scripts/checks.mk
include scripts/views.mk

ifneq ($(GRADE),)
LANE_RTL := $(addprefix $(GRADE_SOURCE)/,$(LANE_RTL))
LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk
LANE_CONFIG := $(LANE_FLOW)/$(GRADE).mk
LANE_FLOORPLAN_INPUTS += $(LANE_CONFIG)
LANE_PLACE_INPUTS += $(LANE_CONFIG) $(GRADE_SPARES)
LANE_CTS_INPUTS += $(LANE_CONFIG)
LANE_ROUTE_INPUTS += $(LANE_CONFIG)
LANE_FINAL_INPUTS += $(LANE_CONFIG)
LANE_ORFS += DESIGN_CONFIG=$(PROJECT)/$(LANE_CONFIG)
$(LANE_BUILD)/inputs/synth: $(GRADE_SOURCE_READY)
$(LANE_RESULTS)/2_floorplan.odb: $(TILE_LIB_TT)

# The grade's lane for the record, with its spare clusters in red
.PHONY: grade-pictures
grade-pictures: $(LANE_FINAL_PICTURE) $(LANE_BUILD)/spares.png

$(LANE_BUILD)/spares.png: $(LANE_FINAL_DEF) eco/spare_picture.tcl
	$(call spare_picture,$(LEFS) $(TILE_LEF) $(LANE_RAM_LEF),$<,$(LANE_BUILD),3000,)
endif

# Floorplan and scan targets of the placed tile
TILE_CHECK := $(TILE_BUILD)/check_layout.txt

check-tile: $(TILE_CHECK)

$(TILE_CHECK): $(TILE_PLACED) scripts/check_layout.tcl $(TILE_FLOW)/config.mk
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_PLACED) CHECK_CONFIG=$(TILE_FLOW)/config.mk \
	CHECK_LEFS='$(LEFS)' CHECK_CHAINS=$(TILE_BUILD)/scan_chains.txt \
	openroad -exit -no_init -no_splash scripts/check_layout.tcl > $@.log 2>&1 \
	    || { grep -v '^\[INFO' $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@
	cat $@

# Cores that each sign-off run may use. Without a bound the command ran as
# many benches at once as the machine has cores, and twice in three runs it
# could not start one of its own mutant scripts ("Text file busy").
SIGNOFF_JOBS ?= 8

# Landing check
# Function at both levels (the tile is tested where it stands, in the lane),
# the tile through placement with its equivalence to the RTL, the lane
# placed on the tile's abstract, early sign-off and the layout targets.
SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: check-tile ci ci-function ci-layout ci-early ci-checks

# CI takes the tile's views from its placement.
ci ci-layout ci-early ci-checks: export TILE_VIEW_STAGE := place

ci: ci-function ci-layout ci-early ci-checks

ci-function:
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_tile.toml --only lock,design,bench --out $(SIGNOFF_CI)/tile_function
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/lane_function
	$(MAKE) eco-source
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane_eco.toml --only lock,design,bench --out $(SIGNOFF_CI)/eco_function
	$(MAKE) metal-source
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane_metal.toml --only lock,design,bench --out $(SIGNOFF_CI)/metal_function
	$(MAKE) prove-samples
	$(MAKE) r15-source
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane_r15.toml --only lock,design,bench --out $(SIGNOFF_CI)/r15_function
	$(MAKE) armed-edge CHECKS=$(SIGNOFF_CI)/checks_r15 CHECK_LANE_RTL='$(addprefix build/dfe_lane_r15/source/,$(LANE_RTL))'

ci-layout:
	$(MAKE) ci-tile equiv-tile check-tile abstract-tile
	$(MAKE) place-lane check-lane

ci-early: ci-layout
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_tile.toml --early $(TILE_PLACED) --out $(SIGNOFF_CI)/tile_early
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane.toml --early $(LANE_PLACED) --out $(SIGNOFF_CI)/lane_early
	$(MAKE) GRADE=g56 ci-grade

# The 56 GBd grade's function checks, its early sign-off at both levels on
# the placed levels, and its own RTL checks
.PHONY: ci-grade
ci-grade:
	$(MAKE) metal-source $(G56_SOURCE)/applied $(G56R15_SOURCE)/applied
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_tile$(GRADE_TAG).toml --only lock,design,bench --out $(SIGNOFF_CI)/tile$(GRADE_TAG)_function
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane$(GRADE_TAG).toml --only lock,design,bench --out $(SIGNOFF_CI)/lane$(GRADE_TAG)_function
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane$(GRADE_TAG)_r15.toml --only lock,design,bench --out $(SIGNOFF_CI)/lane$(GRADE_TAG)_r15_function
	$(MAKE) reset-flood CHECKS=$(SIGNOFF_CI)/checks$(GRADE_TAG) CHECK_LANE_RTL='$(LANE_RTL)'
	$(MAKE) reset-flood armed-edge ring-idle-reset CHECKS=$(SIGNOFF_CI)/checks$(GRADE_TAG)_r15 CHECK_LANE_RTL='$(G56R15_CHECK_RTL)'
	$(MAKE) ci-tile abstract-tile place-lane
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_tile$(GRADE_TAG).toml --early $(TILE_PLACED) --out $(SIGNOFF_CI)/tile$(GRADE_TAG)_early
	signoff run -j $(SIGNOFF_JOBS) signoff/dfe_lane$(GRADE_TAG).toml --early $(LANE_PLACED) --out $(SIGNOFF_CI)/lane$(GRADE_TAG)_early

# The project's own checks that need no routing, on the placed levels
ci-checks: ci-layout
	$(MAKE) slvt-share layout-targets scan-shift four-state CHECK_STAGE=placed

# Chain orders, written with each level's placed DEF and kept through routing
$(TILE_BUILD)/scan_chains.txt: $(TILE_PLACED)
$(LANE_BUILD)/scan_chains.txt: $(LANE_PLACED)

# Sign-off of every level from the sources
# Release 1.1's tile and lane are built and signed off first, because the
# lane reads the tile's views and every later release starts from them.
# Release 1.2 is the ECO on 1.1's routed lane, and release 1.3 adds spare
# cells to the routed tile and to 1.2's lane and then makes its change in
# metal. Each release has a target of its own. Every step runs even when an
# earlier one fails, so that one run shows every miss, and the target fails
# at the end if any step did.
#
# The 56 GBd grade needs none of those layouts, so it builds beside them on
# threads of its own. Sign-off runs take a lock, so that only one runs at a
# time (a lane's needs most of the memory). Once both are done, the grade's
# lane LEF is compared pin by pin with release 1.3's.
.PHONY: signoff signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.5 signoff-53 signoff-g56 checks-g56

GRADE_THREADS := 4
SIGNOFF_RUN = flock $(BUILD)/signoff.lock signoff run -j $(SIGNOFF_JOBS)

signoff:
	$(MAKE) metal-source $(BUILD)/checks/cells.v
	status=0; \
	$(MAKE) signoff-g56 THREADS=$(GRADE_THREADS) SIGNOFF_JOBS=$(GRADE_THREADS) > $(BUILD)/signoff-g56.log 2>&1 & grade=$$!; \
	$(MAKE) signoff-53 || status=1; \
	wait $$grade || status=1; \
	cat $(BUILD)/signoff-g56.log; \
	grep -h '^SIGNOFF' $(BUILD)/signoff-g56.log; \
	$(MAKE) views-pins || status=1; \
	exit $$status

signoff-53:
	status=0; \
	$(MAKE) signoff-1.1 || status=1; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) signoff-1.3 || status=1; \
	$(MAKE) signoff-1.5 || status=1; \
	exit $$status

# The grade's tile and lane, their sign-off and every own check of its lane.
# The tile's sign-off runs the lane's bench, so the lane's patched sources
# come first.
signoff-g56:
	status=0; \
	$(MAKE) GRADE=g56 final-tile abstract-tile $(G56_SOURCE)/applied || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_tile_g56.toml || status=1; \
	$(MAKE) GRADE=g56 final-lane || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_g56.toml || status=1; \
	$(MAKE) -k checks-g56 || status=1; \
	$(MAKE) GRADE=g56 final-g56-r15 synth-g56-r15 $(G56R15_SOURCE)/applied || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_g56_r15.toml || status=1; \
	$(MAKE) -k checks-g56-r15 || status=1; \
	exit $$status

checks-g56:
	$(MAKE) -k GRADE=g56 checks view-correlation spare-reach-grade reset-flood CHECKS=$(BUILD)/checks/g56 \
	    FOUR_STATE=$(BUILD)/checks/g56/four_state \
	    CHECK_LANE_RTL='$(addprefix build/dfe_lane_g56/source/,$(LANE_RTL))' \
	    CHECK_LANE_NETLIST=$(BUILD)/dfe_lane_g56/synth/dfe_lane.v

signoff-1.1:
	status=0; \
	$(MAKE) final-tile abstract-tile || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_tile.toml || status=1; \
	$(MAKE) final-lane || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

signoff-1.2:
	status=0; \
	$(MAKE) final-eco || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_eco.toml || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

signoff-1.3:
	status=0; \
	$(MAKE) final-spare-tile || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_tile_spare.toml || status=1; \
	$(MAKE) final-spare-lane || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_spare.toml || status=1; \
	$(MAKE) -k checks-spare || status=1; \
	$(MAKE) final-metal metal-source synth-metal || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_metal.toml || status=1; \
	$(MAKE) -k checks-metal || status=1; \
	exit $$status

signoff-1.5:
	status=0; \
	$(MAKE) final-r15 r15-source synth-r15 || exit 1; \
	$(SIGNOFF_RUN) signoff/dfe_lane_r15.toml || status=1; \
	$(MAKE) -k checks-r15 || status=1; \
	exit $$status
