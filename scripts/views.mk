# Hand-off views of the lane and of its tile, and their readback

.PHONY: views views-readback

VIEWS := $(BUILD)/views
LANE_VIEWS := $(VIEWS)/dfe_lane
TILE_VIEWS := $(VIEWS)/dfe_tile
VIEWS_WORK := $(VIEWS)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# The views are release 1.3's: the lane from the metal-only ECO's database,
# the tile with its spare cells.
LANE_DB := $(METAL_RESULTS)/6_final.odb
TILE_DB := $(SPARE_TILE_RESULTS)/6_final.odb

corner_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
corner_libs = $(LIBS_$(call corner_upper,$(1)))
tile_lib = $(SPARE_TILE_LIB_$(call corner_upper,$(1)))

# Each level's libraries, database and SPEF at a corner
dfe_lane_LIBS = $(call corner_libs,$(1)) $(call tile_lib,$(1)) $(LANE_RAM_LIB)
dfe_tile_LIBS = $(call corner_libs,$(1))
dfe_lane_SPEF = $(if $(filter tt,$(1)),$(VIEWS_WORK)/dfe_lane_tt.spef,$(LANE_VIEWS)/dfe_lane_$(1).spef)
dfe_tile_SPEF = $(if $(filter tt,$(1)),$(SPARE_TILE_BUILD)/abstract/dfe_tile_tt.spef,$(TILE_VIEWS)/dfe_tile_$(1).spef)
dfe_lane_DB := $(LANE_DB)
dfe_tile_DB := $(TILE_DB)

LANE_MODE_SDCS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(LANE_VIEWS)/dfe_lane_$(corner).$(mode).sdc))
TILE_MODE_SDCS := $(subst dfe_lane,dfe_tile,$(LANE_MODE_SDCS))
LANE_VIEW_FILES := $(LANE_VIEWS)/dfe_lane.gds $(LANE_VIEWS)/dfe_lane.lef $(LANE_VIEWS)/dfe_lane.v \
                   $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/dfe_lane_$(corner).lib) \
                   $(LANE_VIEWS)/dfe_lane_ss.spef $(LANE_VIEWS)/dfe_lane_ff.spef $(LANE_MODE_SDCS)
TILE_VIEW_FILES := $(subst dfe_lane,dfe_tile,$(LANE_VIEW_FILES))

views: $(LANE_VIEW_FILES) $(TILE_VIEW_FILES)
	@ls -l $^

# Views come from the final layouts only. The tile's are those of its
# abstract target, whose SPEF comes with each corner's Liberty.
ifneq ($(TILE_VIEW_STAGE),final)
.PHONY: views-need-final-stage
$(TILE_VIEW_FILES) $(LANE_VIEW_FILES): views-need-final-stage
views-need-final-stage:
	@echo "views are built from the final layouts, not with TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)"; exit 1
endif

$(SPARE_TILE_BUILD)/abstract/dfe_tile_ss.spef: $(SPARE_TILE_LIB_SS) ;
$(SPARE_TILE_BUILD)/abstract/dfe_tile_tt.spef: $(SPARE_TILE_LIB_TT) ;
$(SPARE_TILE_BUILD)/abstract/dfe_tile_ff.spef: $(SPARE_TILE_LIB_FF) ;
$(METAL_RESULTS)/6_final.v: $(LANE_DB) ;

# Copies of the flow's results
VIEW_COPIES := $(LANE_VIEWS)/dfe_lane.gds $(LANE_VIEWS)/dfe_lane.v $(TILE_VIEWS)/dfe_tile.gds $(TILE_VIEWS)/dfe_tile.v \
               $(TILE_VIEWS)/dfe_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/dfe_tile_$(corner).lib) \
               $(TILE_VIEWS)/dfe_tile_ss.spef $(TILE_VIEWS)/dfe_tile_ff.spef

$(LANE_VIEWS)/dfe_lane.gds: $(METAL_GDS)
$(LANE_VIEWS)/dfe_lane.v: $(METAL_RESULTS)/6_final.v
$(TILE_VIEWS)/dfe_tile.gds: $(SPARE_TILE_GDS)
$(TILE_VIEWS)/dfe_tile.v: $(SPARE_TILE_NETLIST)
$(TILE_VIEWS)/dfe_tile.lef: $(SPARE_TILE_LEF)
$(TILE_VIEWS)/dfe_tile_ss.lib: $(SPARE_TILE_LIB_SS)
$(TILE_VIEWS)/dfe_tile_tt.lib: $(SPARE_TILE_LIB_TT)
$(TILE_VIEWS)/dfe_tile_ff.lib: $(SPARE_TILE_LIB_FF)
$(TILE_VIEWS)/dfe_tile_ss.spef: $(SPARE_TILE_BUILD)/abstract/dfe_tile_ss.spef
$(TILE_VIEWS)/dfe_tile_ff.spef: $(SPARE_TILE_BUILD)/abstract/dfe_tile_ff.spef

$(VIEW_COPIES):
	@mkdir -p $(dir $@)
	cp $< $@

# Lane timing views, one corner a session, with the LEF from the slow one
# The typical corner's SPEF is the same extraction again and stays aside.
LANE_VIEW = VIEW_CELL=dfe_lane ODB_FILE=$(LANE_DB) SDC_FILE=$(PROJECT)/$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
            WORK_DIR=$(VIEWS_WORK) $(ROUTER_RUN) flow/common/views.tcl

# $(call lane_view,CORNER,SPEF)
define lane_view
@mkdir -p $(VIEWS_WORK)
CORNER_NAME=$(1) CORNER_LIBS='$(call dfe_lane_LIBS,$(1))' \
LIB_FILE=$(LANE_VIEWS)/dfe_lane_$(1).lib SPEF_FILE=$(2) $(if $(filter ss,$(1)),LEF_FILE=$(LANE_VIEWS)/dfe_lane.lef) \
$(LANE_VIEW) > $(VIEWS_WORK)/dfe_lane_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/dfe_lane_$(1).log; exit 1; }
endef

LANE_VIEW_INPUTS := $(LANE_DB) $(LANE_SDC) flow/common/views.tcl tools/timer.tcl

$(LANE_VIEWS)/dfe_lane_ss.lib $(LANE_VIEWS)/dfe_lane_ss.spef $(LANE_VIEWS)/dfe_lane.lef &: $(LANE_VIEW_INPUTS) $(SPARE_TILE_LIB_SS)
	$(call lane_view,ss,$(LANE_VIEWS)/dfe_lane_ss.spef)

$(LANE_VIEWS)/dfe_lane_tt.lib $(VIEWS_WORK)/dfe_lane_tt.spef &: $(LANE_VIEW_INPUTS) $(SPARE_TILE_LIB_TT)
	$(call lane_view,tt,$(VIEWS_WORK)/dfe_lane_tt.spef)

$(LANE_VIEWS)/dfe_lane_ff.lib $(LANE_VIEWS)/dfe_lane_ff.spef &: $(LANE_VIEW_INPUTS) $(SPARE_TILE_LIB_FF)
	$(call lane_view,ff,$(LANE_VIEWS)/dfe_lane_ff.spef)

# Constraints of each mode at each corner, written back by the timer
# Sign-off reads the committed SDC in one session a corner, and the register
# nearest the mean clock arrival, to which the port budgets refer, can differ
# between corners. Its common clock path with the launching register earns
# different credit, so a file written at SS alone differs from sign-off at FF
# (by up to 15 ps on the tile's outputs).
# $(call mode_sdc,CELL)
sdc_corner = $(word 1,$(subst ., ,$*))
sdc_mode = $(word 2,$(subst ., ,$*))

define mode_sdc
@mkdir -p $(VIEWS_WORK)
MODE_LIBS='$(call $(1)_LIBS,$(sdc_corner))' ODB_FILE=$($(1)_DB) SPEF_FILE=$(call $(1)_SPEF,$(sdc_corner)) \
SDC_FILE=$(PROJECT)/constraints/$(1).$(sdc_mode).sdc OUT_FILE=$@ $(ROUTER_RUN) flow/common/write_mode_sdc.tcl \
    > $(VIEWS_WORK)/$(1)_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)_$*.log; exit 1; }
endef

$(LANE_MODE_SDCS): $(LANE_VIEWS)/dfe_lane_%.sdc: $(foreach mode,$(VIEW_MODES),constraints/dfe_lane.$(mode).sdc) $(LANE_DB) \
                   $(foreach corner,$(VIEW_CORNERS),$(call dfe_lane_SPEF,$(corner))) flow/common/write_mode_sdc.tcl
	$(call mode_sdc,dfe_lane)

$(TILE_MODE_SDCS): $(TILE_VIEWS)/dfe_tile_%.sdc: $(foreach mode,$(VIEW_MODES),constraints/dfe_tile.$(mode).sdc) $(TILE_DB) \
                   $(foreach corner,$(VIEW_CORNERS),$(call dfe_tile_SPEF,$(corner))) flow/common/write_mode_sdc.tcl
	$(call mode_sdc,dfe_tile)

# Readback
# Each level's views are loaded as integration loads them and timed against
# the routed database at every corner, in the functional mode. The readback
# takes the views as they stand and builds none, so a missing view fails it.
# Every session runs, one that fails leaves its exit status in its log, and
# the table judges them all.
READBACK := $(VIEWS)/readback
READBACK_ROLES := signoff delivered database view
READBACK_TOLERANCE := 5

dfe_lane_GROUPS := eq_i[*] in raw_i[*] in dec_o[*] out err_o[*] out raw_o[*] out
dfe_tile_GROUPS := x_i[*] in ov_i[*] in td_i[*] in hyp_i[*] in dec_o[*] out err_o[*] out td_o[*] out map_o[*] out
dfe_lane_DEF := $(METAL_DEF)
dfe_tile_DEF := $(SPARE_TILE_DEF)

# $(call readback,CELL,ROLE,CORNER)
readback_sdc = $(if $(filter signoff,$(1)),$(PROJECT)/constraints/$(2).func.sdc,$(VIEWS)/$(2)/$(2)_$(3).func.sdc)
define readback
READBACK_ROLE=$(2) READBACK_CELL=$(1) READBACK_GROUPS='$($(1)_GROUPS)' READBACK_OUT=$(READBACK)/$(1)_$(2)_$(3).txt \
READBACK_WORK=$(READBACK) READBACK_BOUNDARY=$(READBACK)/$(1)_boundary_$(3).sdc \
$(if $(filter view,$(2)),READBACK_LIBS='$(call corner_libs,$(3)) $(VIEWS)/$(1)/$(1)_$(3).lib' \
    READBACK_TECH_LEF=$(firstword $(LEFS)) READBACK_VIEW_LEF=$(VIEWS)/$(1)/$(1).lef READBACK_DEF=$($(1)_DEF), \
    READBACK_LIBS='$(call $(1)_LIBS,$(3))' READBACK_ODB=$($(1)_DB) READBACK_SPEF=$(call $(1)_SPEF,$(3)) \
    READBACK_SDC=$(call readback_sdc,$(2),$(1),$(3))) \
$(ROUTER_RUN) scripts/views_readback.tcl > $(READBACK)/$(1)_$(2)_$(3).log 2>&1 || echo "exit status $$?" >> $(READBACK)/$(1)_$(2)_$(3).log

endef

views-readback:
	rm -rf $(READBACK) && mkdir -p $(READBACK)
	$(foreach cell,dfe_tile dfe_lane,$(foreach corner,$(VIEW_CORNERS),$(foreach role,$(READBACK_ROLES),$(call readback,$(cell),$(role),$(corner)))))
	$(or $(PYTHON_EXE),python3) scripts/views_table.py --folder $(READBACK) --tolerance $(READBACK_TOLERANCE) \
	    --corners '$(VIEW_CORNERS)' --cells 'dfe_tile dfe_lane' --views $(VIEWS) \
	    --files '$(notdir $(TILE_VIEW_FILES) $(LANE_VIEW_FILES))' > $(READBACK)/table.txt; \
	status=$$?; cat $(READBACK)/table.txt; exit $$status
