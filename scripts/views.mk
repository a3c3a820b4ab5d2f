# Hand-off views of the lane and of its tile, and their readback

.PHONY: views views-readback views-pins

VIEWS := $(BUILD)/views
VIEW_GRADES := 1.5 g56
VIEW_CELLS := dfe_tile dfe_lane
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Grades
# Release 1.5 is the lane from its metal-only ECO's database and the tile
# with its spare cells. The 56 GBd grade is the lane from its own release
# 1.5 ECO and its own tile, laid out as release 1.3's, with its own
# constraints. Its views go beside the first grade's.
1.5_VIEWS = $(VIEWS)
1.5_dfe_tile_BUILD = $(SPARE_TILE_BUILD)
1.5_dfe_lane_BUILD = $(R15_BUILD)
1.5_dfe_tile_SDC = constraints/dfe_tile
1.5_dfe_lane_SDC = constraints/dfe_lane

g56_VIEWS = $(VIEWS)/g56
g56_dfe_tile_BUILD = $(BUILD)/dfe_tile_g56
g56_dfe_lane_BUILD = $(BUILD)/dfe_lane_g56_r15
g56_dfe_tile_SDC = constraints/dfe_tile_g56
g56_dfe_lane_SDC = constraints/dfe_lane_g56

# Places of a grade's files
# $(call view_dir,GRADE,CELL), $(call view_db,GRADE,CELL), $(call tile_lib,GRADE,CORNER) and so on
view_dir = $($(1)_VIEWS)/$(2)
view_work = $($(1)_VIEWS)/work
view_readback = $($(1)_VIEWS)/readback
view_results = $($(1)_$(2)_BUILD)/orfs/results/asap7/$(2)/base
view_db = $(call view_results,$(1),$(2))/6_final.odb
view_def = $($(1)_$(2)_BUILD)/final.def
view_gds = $($(1)_$(2)_BUILD)/final.gds
view_abstract = $($(1)_dfe_tile_BUILD)/abstract
tile_lib = $(call view_abstract,$(1))/dfe_tile_$(2).lib
mode_sdc_file = $(abspath $($(1)_$(2)_SDC).$(3).sdc)

# $(call view_lib,GRADE,CELL,CORNER,MODE): the functional files keep their
# names from before the shift views
view_lib = $(call view_dir,$(1),$(2))/$(2)_$(3)$(if $(filter shift,$(4)),.shift).lib

corner_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
corner_libs = $(LIBS_$(call corner_upper,$(1)))

# Libraries and SPEF of each level at a corner: $(call cell_libs,GRADE,CELL,CORNER)
# The typical corner's SPEF is the same extraction again and stays aside.
cell_libs = $(call corner_libs,$(3)) $(if $(filter dfe_lane,$(2)),$(call tile_lib,$(1),$(3)) $(LANE_RAM_LIB))
cell_spef = $(if $(filter tt,$(3)),$(if $(filter dfe_lane,$(2)),$(call view_work,$(1))/dfe_lane_tt.spef,$(call view_abstract,$(1))/dfe_tile_tt.spef),$(call view_dir,$(1),$(2))/$(2)_$(3).spef)

# Views of one level
view_files = $(addprefix $(call view_dir,$(1),$(2))/,$(2).gds $(2).lef $(2).v \
             $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib $(2)_$(corner).shift.lib) $(2)_ss.spef $(2)_ff.spef) \
            $(call mode_sdcs,$(1),$(2))
mode_sdcs = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_dir,$(1),$(2))/$(2)_$(corner).$(mode).sdc))
grade_files = $(foreach cell,$(VIEW_CELLS),$(call view_files,$(1),$(cell)))

# Timing view of one mode, one corner a session
# The functional session extracts and writes the SPEF, with the LEF from the
# slow corner. The shift session reads that SPEF, and keeps scan_en free of
# its case analysis so that the view has its arcs (flow/common/views.tcl).
SHIFT_FREE_PORTS := scan_en

# $(call timing_view,GRADE,CELL,CORNER,MODE)
define timing_view
@mkdir -p $(call view_work,$(1))
VIEW_CELL=$(2) CORNER_NAME=$(3) CORNER_LIBS='$(call cell_libs,$(1),$(2),$(3))' ODB_FILE=$(call view_db,$(1),$(2)) \
SDC_FILE=$(call mode_sdc_file,$(1),$(2),$(4)) LIB_FILE=$(call view_lib,$(1),$(2),$(3),$(4)) \
$(if $(filter func,$(4)),SPEF_FILE=$(call cell_spef,$(1),$(2),$(3)) $(if $(filter ss,$(3)),LEF_FILE=$(call view_dir,$(1),$(2))/$(2).lef), \
    GIVEN_SPEF=$(call cell_spef,$(1),$(2),$(3)) FREE_PORTS='$(SHIFT_FREE_PORTS)') \
PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(call view_work,$(1)) $(ROUTER_RUN) flow/common/views.tcl \
    > $(call view_work,$(1))/$(2)_$(3).$(4).lib.log 2>&1 || { tail -20 $(call view_work,$(1))/$(2)_$(3).$(4).lib.log; exit 1; }
endef

# Constraints of each mode at each corner, written back by the timer
# Sign-off reads the committed SDC in one session a corner, and the register
# nearest the mean clock arrival, to which the port budgets refer, can differ
# between corners. Its common clock path with the launching register earns
# different credit, so a file written at SS alone differs from sign-off at FF
# (by up to 15 ps on the tile's outputs).
# $(call mode_sdc,GRADE,CELL), for the target CELL_CORNER.MODE.sdc
sdc_corner = $(word 1,$(subst ., ,$*))
sdc_mode = $(word 2,$(subst ., ,$*))

define mode_sdc
@mkdir -p $(call view_work,$(1))
MODE_LIBS='$(call cell_libs,$(1),$(2),$(sdc_corner))' ODB_FILE=$(call view_db,$(1),$(2)) \
SPEF_FILE=$(call cell_spef,$(1),$(2),$(sdc_corner)) SDC_FILE=$(call mode_sdc_file,$(1),$(2),$(sdc_mode)) OUT_FILE=$@ \
$(ROUTER_RUN) flow/common/write_mode_sdc.tcl > $(call view_work,$(1))/$(2)_$*.sdc.log 2>&1 \
    || { tail -20 $(call view_work,$(1))/$(2)_$*.sdc.log; exit 1; }
endef

# Rules of one grade
# The tile's functional views are copies of its abstract target's files,
# whose SPEF comes with each corner's Liberty.
# $(call grade_rules,GRADE)
define grade_rules
.PHONY: views-$(1) views-readback-$(1)

views-$(1): $(call grade_files,$(1))
	@ls -l $$^

VIEW_COPIES += $(addprefix $(call view_dir,$(1),dfe_lane)/,dfe_lane.gds dfe_lane.v) \
               $(addprefix $(call view_dir,$(1),dfe_tile)/,dfe_tile.gds dfe_tile.v dfe_tile.lef \
                   $(foreach corner,$(VIEW_CORNERS),dfe_tile_$(corner).lib) dfe_tile_ss.spef dfe_tile_ff.spef)

$(call view_dir,$(1),dfe_lane)/dfe_lane.gds: $(call view_gds,$(1),dfe_lane)
$(call view_dir,$(1),dfe_lane)/dfe_lane.v: $(call view_results,$(1),dfe_lane)/6_final.v
$(call view_dir,$(1),dfe_tile)/dfe_tile.gds: $(call view_gds,$(1),dfe_tile)
$(call view_dir,$(1),dfe_tile)/dfe_tile.v: $($(1)_dfe_tile_BUILD)/final.v
$(call view_dir,$(1),dfe_tile)/dfe_tile.lef: $(call view_abstract,$(1))/dfe_tile.lef
$(call view_results,$(1),dfe_lane)/6_final.v: $(call view_db,$(1),dfe_lane) ;

$(call mode_sdcs,$(1),dfe_lane): $(call view_dir,$(1),dfe_lane)/dfe_lane_%.sdc: $(call view_db,$(1),dfe_lane) \
        $(foreach mode,$(VIEW_MODES),$(call mode_sdc_file,$(1),dfe_lane,$(mode))) \
        $(foreach corner,$(VIEW_CORNERS),$(call cell_spef,$(1),dfe_lane,$(corner))) flow/common/write_mode_sdc.tcl
	$$(call mode_sdc,$(1),dfe_lane)

$(call mode_sdcs,$(1),dfe_tile): $(call view_dir,$(1),dfe_tile)/dfe_tile_%.sdc: $(call view_db,$(1),dfe_tile) \
        $(foreach mode,$(VIEW_MODES),$(call mode_sdc_file,$(1),dfe_tile,$(mode))) \
        $(foreach corner,$(VIEW_CORNERS),$(call cell_spef,$(1),dfe_tile,$(corner))) flow/common/write_mode_sdc.tcl
	$$(call mode_sdc,$(1),dfe_tile)

views-readback-$(1):
	$$(call grade_readback,$(1))
endef

# $(call corner_rules,GRADE,CORNER)
define corner_rules
$(call view_dir,$(1),dfe_tile)/dfe_tile_$(2).lib: $(call tile_lib,$(1),$(2))
$(call view_abstract,$(1))/dfe_tile_$(2).spef: $(call tile_lib,$(1),$(2)) ;
$(if $(filter tt,$(2)),,$(call view_dir,$(1),dfe_tile)/dfe_tile_$(2).spef: $(call view_abstract,$(1))/dfe_tile_$(2).spef)

$(call view_lib,$(1),dfe_lane,$(2),func) $(call cell_spef,$(1),dfe_lane,$(2)) \
$(if $(filter ss,$(2)),$(call view_dir,$(1),dfe_lane)/dfe_lane.lef) &: $(call view_db,$(1),dfe_lane) \
        $(call mode_sdc_file,$(1),dfe_lane,func) $(call tile_lib,$(1),$(2)) flow/common/views.tcl tools/timer.tcl
	$$(call timing_view,$(1),dfe_lane,$(2),func)

$(call view_lib,$(1),dfe_lane,$(2),shift): $(call view_db,$(1),dfe_lane) $(call mode_sdc_file,$(1),dfe_lane,shift) \
        $(call cell_spef,$(1),dfe_lane,$(2)) $(call tile_lib,$(1),$(2)) flow/common/views.tcl tools/timer.tcl
	$$(call timing_view,$(1),dfe_lane,$(2),shift)

$(call view_lib,$(1),dfe_tile,$(2),shift): $(call view_db,$(1),dfe_tile) $(call mode_sdc_file,$(1),dfe_tile,shift) \
        $(call cell_spef,$(1),dfe_tile,$(2)) flow/common/views.tcl tools/timer.tcl
	$$(call timing_view,$(1),dfe_tile,$(2),shift)
endef

VIEW_COPIES :=
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_rules,$(grade)))$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_rules,$(grade),$(corner)))))

$(VIEW_COPIES):
	@mkdir -p $(dir $@)
	cp $< $@

views: $(addprefix views-,$(VIEW_GRADES))

# Views come from the final layouts only.
ifneq ($(TILE_VIEW_STAGE),final)
.PHONY: views-need-final-stage
$(foreach grade,$(VIEW_GRADES),$(call grade_files,$(grade))): views-need-final-stage
views-need-final-stage:
	@echo "views are built from the final layouts, not with TILE_VIEW_STAGE=$(TILE_VIEW_STAGE)"; exit 1
endif

# Readback
# Each level's views are loaded as integration loads them and timed against
# the routed database at every corner, in both modes. The readback takes the
# views as they stand and builds none, so a missing view fails it. Every
# session runs, one that fails leaves its exit status in its log, and the
# table judges them all.
READBACK_ROLES := signoff delivered database view
READBACK_TOLERANCE := 5

# Port groups of each level and mode, as ports, direction and checks
# The scan and reset ports in the functional mode, and every port but the
# clocks in shift, are bounded by set_max_delay with hold a false path, so
# their groups read back setup alone.
dfe_lane_func_GROUPS := eq_i[*] in both raw_i[*] in both ring_i[*] in both rst_n in setup ring_rst_n in setup \
                        scan_in[*] in setup dec_o[*] out both err_o[*] out both raw_o[*] out both ring_o[*] out both \
                        scan_out[*] out setup
dfe_lane_shift_GROUPS := $(foreach ports,eq_i[*] raw_i[*] ring_i[*] rst_n ring_rst_n scan_in[*],$(ports) in setup) \
                         $(foreach ports,dec_o[*] err_o[*] raw_o[*] ring_o[*] scan_out[*],$(ports) out setup)
TILE_INPUT_GROUPS := x_i[*] ov_i[*] td_i[*] hyp_i[*] sel_i cw_* cc_clear_i cc_count_i cc_index_i[*] ctl_enable_i \
                     mon_symbol_i[*] rst_n scan_in
TILE_OUTPUT_GROUPS := dec_o[*] err_o[*] td_o[*] map_o[*] cc_data_o[*] mon_level_o[*] mon_bin_o[*] scan_out
dfe_tile_shift_GROUPS := $(foreach ports,$(TILE_INPUT_GROUPS),$(ports) in both) $(foreach ports,$(TILE_OUTPUT_GROUPS),$(ports) out both)
dfe_tile_func_GROUPS := $(dfe_tile_shift_GROUPS) scan_en in both

# Clock ports, checked as clock pins of each view
dfe_lane_CLOCKS := clk ring_clk
dfe_tile_CLOCKS := clk

# Ports that no mode times, each with its reason
dfe_lane_LEFT_OUT := scan_en
dfe_lane_LEFT_OUT.scan_en := held by case analysis in both modes (0 in func, 1 in shift), so no path from it is timed
dfe_tile_LEFT_OUT := ov_i[0] cc_data_o[0]
dfe_tile_LEFT_OUT.ov_i[0] := not used inside the tile, which registers ov_i[15:1] only
dfe_tile_LEFT_OUT.cc_data_o[0] := driven by a tie-low cell, as the count is sent above a constant 0 bit

# One session: $(call readback,GRADE,CELL,MODE,CORNER,ROLE)
readback_file = $(call view_readback,$(1))/$(2)_$(5)_$(3)_$(4)
readback_sdc = $(if $(filter signoff,$(5)),$(call mode_sdc_file,$(1),$(2),$(3)),$(call view_dir,$(1),$(2))/$(2)_$(4).$(3).sdc)
define readback
READBACK_ROLE=$(5) READBACK_CELL=$(2) READBACK_GROUPS='$($(2)_$(3)_GROUPS)' READBACK_OUT=$(readback_file).txt \
READBACK_PORTS=$(readback_file).ports READBACK_WORK=$(call view_readback,$(1)) \
READBACK_BOUNDARY=$(call view_readback,$(1))/$(2)_boundary_$(3)_$(4).sdc \
$(if $(filter view,$(5)),READBACK_LIBS='$(call corner_libs,$(4)) $(call view_lib,$(1),$(2),$(4),$(3))' \
    READBACK_TECH_LEF=$(firstword $(LEFS)) READBACK_VIEW_LEF=$(call view_dir,$(1),$(2))/$(2).lef \
    READBACK_DEF=$(call view_def,$(1),$(2)), \
    READBACK_LIBS='$(call cell_libs,$(1),$(2),$(4))' READBACK_ODB=$(call view_db,$(1),$(2)) \
    READBACK_SPEF=$(call cell_spef,$(1),$(2),$(4)) READBACK_SDC=$(readback_sdc)) \
$(ROUTER_RUN) scripts/views_readback.tcl > $(readback_file).log 2>&1 || echo "exit status $$?" >> $(readback_file).log

endef

# Pin equality
# A user drops the 56 GBd lane in place of the first grade's, so its LEF
# must have the same size and the same pins, in order, with the same shapes.
PIN_GRADES := g56
pin_compare = $(or $(PYTHON_EXE),python3) scripts/pin_compare.py \
              $(call view_dir,1.5,dfe_lane)/dfe_lane.lef $(call view_dir,$(1),dfe_lane)/dfe_lane.lef

views-pins: $(foreach grade,1.5 $(PIN_GRADES),$(call view_dir,$(grade),dfe_lane)/dfe_lane.lef)
	$(foreach grade,$(PIN_GRADES),$(call pin_compare,$(grade)) &&) true

# Every session of a grade, its table and its pin comparison
# $(call grade_readback,GRADE)
define grade_readback
rm -rf $(call view_readback,$(1)) && mkdir -p $(call view_readback,$(1))
$(foreach cell,$(VIEW_CELLS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach role,$(READBACK_ROLES),$(call readback,$(1),$(cell),$(mode),$(corner),$(role))))))
$(or $(PYTHON_EXE),python3) scripts/views_table.py --grade $(1) --folder $(call view_readback,$(1)) --views $($(1)_VIEWS) \
    --tolerance $(READBACK_TOLERANCE) --corners '$(VIEW_CORNERS)' --modes '$(VIEW_MODES)' --cells '$(VIEW_CELLS)' \
    --files '$(notdir $(call grade_files,$(1)))' --free-ports '$(SHIFT_FREE_PORTS)' \
    $(foreach cell,$(VIEW_CELLS),--clocks $(cell) '$($(cell)_CLOCKS)' \
        $(foreach mode,$(VIEW_MODES),--groups $(cell) $(mode) '$($(cell)_$(mode)_GROUPS)') \
        $(foreach port,$($(cell)_LEFT_OUT),--left-out $(cell) '$(port)' '$($(cell)_LEFT_OUT.$(port))')) \
    > $(call view_readback,$(1))/table.txt; status=$$?; cat $(call view_readback,$(1))/table.txt; \
    $(if $(filter $(1),$(PIN_GRADES)),$(call pin_compare,$(1)) || status=1;) exit $$status
endef

views-readback:
	status=0; $(foreach grade,$(VIEW_GRADES),$(MAKE) views-readback-$(grade) || status=1;) exit $$status
