# Checks of our own beside the sign-off command: flat timing and skew across
# the hierarchy, SLVT share, floorplan targets, scan shift, a four-state
# simulation after reset and ring reads across the clk reset release

.PHONY: checks flat-timing view-correlation clock-skew slvt-share layout-targets scan-shift scan-shift-tile scan-shift-lane \
        four-state four-state-rtl four-state-netlist reset-flood

# Layouts
# The checks take the final layouts and their extracted parasitics. With
# CHECK_STAGE=placed they take the placed DEFs instead, with parasitics
# estimated from the placement and ideal clocks, which serves while there
# is no routed layout but signs nothing off.
CHECK_STAGE ?= final
CHECKS ?= $(BUILD)/checks/$(CHECK_STAGE)

# The lane's RTL and netlist that the four-state run takes, which the ECO's
# checks replace with release 1.2's
CHECK_LANE_RTL ?= $(LANE_RTL)
CHECK_LANE_NETLIST ?= $(LANE_NETLIST)

ifeq ($(CHECK_STAGE),final)
TILE_LAYOUT ?= $(TILE_BUILD)/final.def
LANE_LAYOUT ?= $(LANE_BUILD)/final.def
TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
CHECK_CLOCKS := propagated
CHECK_PARASITICS := extracted
else ifeq ($(CHECK_STAGE),placed)
TILE_LAYOUT := $(TILE_PLACED)
LANE_LAYOUT := $(LANE_PLACED)
TILE_SPEF := $(CHECKS)/dfe_tile.spef
LANE_SPEF := $(CHECKS)/dfe_lane.spef
CHECK_CLOCKS := ideal
CHECK_PARASITICS := estimated
else
$(error CHECK_STAGE must be final or placed, not $(CHECK_STAGE))
endif

TILE_CHAINS ?= $(TILE_BUILD)/scan_chains.txt
LANE_CHAINS ?= $(LANE_BUILD)/scan_chains.txt
TILE_LEFS = $(LEFS)
LANE_LEFS = $(LEFS) $(CHECK_TILE_LEF) $(LANE_RAM_LEF)

# The tile's views that the lane's checks take, which the spare layouts
# replace with the spare tile's
CHECK_TILE_LEF ?= $(TILE_LEF)
CHECK_TILE_LIB_SS ?= $(TILE_LIB_SS)
CHECK_TILE_LIB_FF ?= $(TILE_LIB_FF)

checks: flat-timing clock-skew slvt-share layout-targets scan-shift four-state

# Netlist of each level's layout, and at placement its estimated parasitics
# $(call export_level,LEVEL,DEF,LEFS)
export_level = EXPORT_DEF=$(2) EXPORT_LEFS='$(3)' EXPORT_NETLIST=$(CHECKS)/$(1).v PLATFORM_DIR=$(PLATFORM_DIR) \
               $(if $(filter placed,$(CHECK_STAGE)),EXPORT_SPEF=$(CHECKS)/$(1).spef EXPORT_LIBS='$(LIBS_SS) $(LANE_RAM_LIB)') \
               $(ROUTER_RUN) scripts/export_level.tcl > $(CHECKS)/$(1).log 2>&1 || { tail -20 $(CHECKS)/$(1).log; exit 1; }

$(sort $(CHECKS)/dfe_tile.v $(filter $(CHECKS)/%,$(TILE_SPEF))) &: $(TILE_LAYOUT) scripts/export_level.tcl
	@mkdir -p $(CHECKS)
	$(call export_level,dfe_tile,$(TILE_LAYOUT),$(TILE_LEFS))

$(sort $(CHECKS)/dfe_lane.v $(filter $(CHECKS)/%,$(LANE_SPEF))) &: $(LANE_LAYOUT) scripts/export_level.tcl
	@mkdir -p $(CHECKS)
	$(call export_level,dfe_lane,$(LANE_LAYOUT),$(LANE_LEFS))

# Flat timing
# One session for each mode and corner, named MODE_CORNER. A session that
# misses or fails leaves its exit status in its log, and flat-timing judges
# them all together. The functional sessions also write the clock arrivals.
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_LOGS := $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_$(run).log)
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_LOGS): $(CHECKS)/flat_%.log: $(CHECKS)/dfe_tile.v $(CHECKS)/dfe_lane.v $(TILE_SPEF) $(LANE_SPEF) \
                                    constraints/dfe_lane$(GRADE_TAG).func.sdc constraints/dfe_lane$(GRADE_TAG).shift.sdc scripts/flat_timing.tcl tools/timer.tcl \
                                    scripts/boundary_slack.tcl
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_LIBS='$(if $(filter ss,$(call flat_corner,$*)),$(LIBS_SS),$(LIBS_FF)) $(LANE_RAM_LIB)' \
	FLAT_TILE_NETLIST=$(CHECKS)/dfe_tile.v FLAT_LANE_NETLIST=$(CHECKS)/dfe_lane.v \
	FLAT_TILE_SPEF=$(TILE_SPEF) FLAT_LANE_SPEF=$(LANE_SPEF) \
	FLAT_SDC=$(PROJECT)/constraints/dfe_lane$(GRADE_TAG).$(call flat_mode,$*).sdc \
	FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_PARASITICS=$(CHECK_PARASITICS) FLAT_REPORT=$(CHECKS)/flat_$*.rpt \
	$(if $(filter func,$(call flat_mode,$*)),FLAT_ARRIVALS=$(CHECKS)/arrivals_$(call flat_corner,$*).txt \
	    FLAT_BOUNDARY=$(CHECKS)/boundary_flat_$(call flat_corner,$*).txt) \
	$(ROUTER_RUN) scripts/flat_timing.tcl > $@ 2>&1 || echo "exit status $$?" >> $@

flat-timing: $(FLAT_LOGS)
	@status=0; for log in $^; do \
	    grep -h '^flat ' $$log || tail -5 $$log; \
	    if grep -q '^exit status' $$log; then status=1; fi; \
	done; exit $$status

# The lane on the tile's views against flat timing
# The same boundary classes are timed with each tile as its Liberty view,
# as sign-off times the lane, and through its netlist. The two must agree
# within VIEW_TOLERANCE ps.
VIEW_TOLERANCE ?= 5
VIEW_LOGS := $(CHECKS)/view_func_ss.log $(CHECKS)/view_func_ff.log

$(VIEW_LOGS): $(CHECKS)/view_func_%.log: $(CHECKS)/dfe_lane.v $(LANE_SPEF) $(CHECK_TILE_LIB_SS) $(CHECK_TILE_LIB_FF) \
                                         $(LANE_SDC) scripts/view_timing.tcl scripts/boundary_slack.tcl tools/timer.tcl
	VIEW_MODE=func VIEW_LIBS='$(if $(filter ss,$*),$(LIBS_SS) $(CHECK_TILE_LIB_SS),$(LIBS_FF) $(CHECK_TILE_LIB_FF)) $(LANE_RAM_LIB)' \
	VIEW_LANE_NETLIST=$(CHECKS)/dfe_lane.v VIEW_LANE_SPEF=$(LANE_SPEF) VIEW_SDC=$(PROJECT)/$(LANE_SDC) \
	VIEW_BOUNDARY=$(CHECKS)/boundary_view_$*.txt \
	$(ROUTER_RUN) scripts/view_timing.tcl > $@ 2>&1 || echo "exit status $$?" >> $@

view-correlation: $(VIEW_LOGS) $(CHECKS)/flat_func_ss.log $(CHECKS)/flat_func_ff.log scripts/view_correlation.py
	@for log in $(VIEW_LOGS); do if grep -q '^exit status' $$log; then tail -5 $$log; exit 1; fi; done
	python3 scripts/view_correlation.py $(VIEW_TOLERANCE) $(CHECKS)

# Skew of clk across the hierarchy, from the functional sessions
clock-skew: $(CHECKS)/flat_func_ss.log $(CHECKS)/flat_func_ff.log scripts/clock_skew.py
	python3 scripts/clock_skew.py ss=$(CHECKS)/arrivals_ss.txt ff=$(CHECKS)/arrivals_ff.txt

# SLVT share of each level
slvt-share: $(TILE_LAYOUT) $(LANE_LAYOUT) scripts/slvt_share.tcl
	@mkdir -p $(CHECKS)
	@status=0; \
	SLVT_LEVEL=dfe_tile SLVT_DEF=$(TILE_LAYOUT) SLVT_LEFS='$(TILE_LEFS)' \
	    $(ROUTER_RUN) scripts/slvt_share.tcl > $(CHECKS)/slvt_tile.log 2>&1 || status=1; \
	SLVT_LEVEL=dfe_lane SLVT_DEF=$(LANE_LAYOUT) SLVT_LEFS='$(LANE_LEFS)' \
	    $(ROUTER_RUN) scripts/slvt_share.tcl > $(CHECKS)/slvt_lane.log 2>&1 || status=1; \
	for log in $(CHECKS)/slvt_tile.log $(CHECKS)/slvt_lane.log; do \
	    grep -h '^slvt ' $$log || tail -5 $$log; \
	done; exit $$status

# Outline, utilization, channels, pin sides and the lane's pin order
# The layout check runs on each level as it does after placement; the
# summary takes the targets from its reports, whatever else they say.
layout-targets: $(TILE_LAYOUT) $(LANE_LAYOUT) $(TILE_RESULTS)/2_floorplan.odb $(TILE_CHAINS) $(LANE_CHAINS) \
                $(LANE_PIN_TABLE) $(LANE_PIN_DOCUMENT) scripts/check_layout.tcl scripts/tile_utilization.tcl \
                scripts/layout_targets.py scripts/pin_order_doc.py
	@mkdir -p $(CHECKS)
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_LAYOUT) CHECK_CONFIG=$(TILE_FLOW)/config.mk CHECK_LEFS='$(TILE_LEFS)' \
	CHECK_CHAINS=$(TILE_CHAINS) openroad -exit -no_init -no_splash scripts/check_layout.tcl \
	    > $(CHECKS)/layout_tile.log 2>&1 || true
	CHECK_LEVEL=lane CHECK_DEF=$(LANE_LAYOUT) CHECK_CONFIG=$(LANE_FLOW)/config.mk CHECK_LEFS='$(LANE_LEFS)' \
	CHECK_CHAINS=$(LANE_CHAINS) CHECK_PINS=$(LANE_PIN_TABLE) openroad -exit -no_init -no_splash scripts/check_layout.tcl \
	    > $(CHECKS)/layout_lane.log 2>&1 || true
	UTILIZATION_ROLE=sized UTILIZATION_SIZED=$(TILE_RESULTS)/2_floorplan.odb \
	    $(ROUTER_RUN) scripts/tile_utilization.tcl > $(CHECKS)/utilization.log 2>&1 || true
	UTILIZATION_ROLE=final UTILIZATION_DEF=$(TILE_LAYOUT) UTILIZATION_LEFS='$(TILE_LEFS)' \
	    $(ROUTER_RUN) scripts/tile_utilization.tcl > $(CHECKS)/density.log 2>&1 || true
	@grep -h '^info' $(CHECKS)/density.log || { tail -5 $(CHECKS)/density.log; exit 1; }
	python3 scripts/layout_targets.py $(CHECKS)/layout_tile.log $(CHECKS)/layout_lane.log $(CHECKS)/utilization.log \
	    $(LANE_PIN_TABLE) $(LANE_PIN_DOCUMENT)

# Cell models for simulation, from the kit's Liberty
# Clock gates come out without a function, so their model stands in tb/cells.
CELL_MODELS := $(BUILD)/checks/cells.v

$(CELL_MODELS): $(LIBS_TT)
	@mkdir -p $(dir $@)
	yosys -q -l $(basename $@).log -p 'read_liberty -ignore_miss_func $(LIBS_TT); write_verilog -noattr $@'

CELL_SIMULATION := $(CELL_MODELS) $(PROJECT)/tb/cells/ICGx2_ASAP7_75t_R.sv $(PROJECT)/tb/models/fakeram7_256x32.sv

# Scan shift through every chain of both levels
scan-shift: scan-shift-tile scan-shift-lane

scan-shift-tile: $(CELL_MODELS) $(CHECKS)/dfe_tile.v $(TILE_CHAINS) tb/scan/scan_chain_pkg.sv tb/scan/dfe_tile_scan_tb.sv
	@printf '%s\n' $(CELL_SIMULATION) $(CHECKS)/dfe_tile.v $(addprefix $(PROJECT)/,$(filter tb/%,$^)) > $(CHECKS)/scan_tile.f
	$(call simulate,$(CHECKS)/scan_tile.f,dfe_tile_scan_tb,$(CHECKS)/scan_tile.log,$(NETLIST_SIMULATION) +chains=$(TILE_CHAINS))
	@grep '^scan_in' $(CHECKS)/scan_tile.log
	@grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan_tile.log || { tail -5 $(CHECKS)/scan_tile.log; exit 1; }

SCAN_LANE_OPTIONS = $(NETLIST_SIMULATION) +tile_chains=$(TILE_CHAINS) +lane_chains=$(LANE_CHAINS)

scan-shift-lane: $(CELL_MODELS) $(CHECKS)/dfe_tile.v $(CHECKS)/dfe_lane.v $(TILE_CHAINS) $(LANE_CHAINS) \
                 tb/scan/scan_chain_pkg.sv tb/scan/dfe_lane_scan_tb.sv
	@printf '%s\n' $(CELL_SIMULATION) $(CHECKS)/dfe_tile.v $(CHECKS)/dfe_lane.v $(addprefix $(PROJECT)/,$(filter tb/%,$^)) \
	    > $(CHECKS)/scan_lane.f
	$(call simulate,$(CHECKS)/scan_lane.f,dfe_lane_scan_tb,$(CHECKS)/scan_lane.log,$(SCAN_LANE_OPTIONS))
	@grep '^chain' $(CHECKS)/scan_lane.log
	@grep -q '^SCAN SHIFT PASS' $(CHECKS)/scan_lane.log || { tail -5 $(CHECKS)/scan_lane.log; exit 1; }

# Four-state simulation after reset, on the RTL and the synthesized netlists
FOUR_STATE := $(BUILD)/checks/four_state

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CHECK_LANE_RTL) tb/cells/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/xcheck/dfe_lane_xcheck_tb.sv
	@mkdir -p $(FOUR_STATE)
	@printf '%s\n' $(addprefix $(PROJECT)/,$^) > $(FOUR_STATE)/rtl.f
	$(call simulate,$(FOUR_STATE)/rtl.f,dfe_lane_xcheck_tb,$(FOUR_STATE)/rtl.log,--seed 1)
	@grep 'cycles checked' $(FOUR_STATE)/rtl.log
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE)/rtl.log || { tail -5 $(FOUR_STATE)/rtl.log; exit 1; }

four-state-netlist: $(CELL_MODELS) $(TILE_NETLIST) $(CHECK_LANE_NETLIST) tb/xcheck/dfe_lane_xcheck_tb.sv
	@mkdir -p $(FOUR_STATE)
	@printf '%s\n' $(CELL_SIMULATION) $(TILE_NETLIST) $(CHECK_LANE_NETLIST) $(PROJECT)/tb/xcheck/dfe_lane_xcheck_tb.sv \
	    > $(FOUR_STATE)/netlist.f
	$(call simulate,$(FOUR_STATE)/netlist.f,dfe_lane_xcheck_tb,$(FOUR_STATE)/netlist.log,$(NETLIST_SIMULATION) --seed 1)
	@grep 'cycles checked' $(FOUR_STATE)/netlist.log
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE)/netlist.log || { tail -5 $(FOUR_STATE)/netlist.log; exit 1; }

# Ring reads across the clk reset release
# The bench floods the node with reads of CYCLE at 40 phases of ring_clk,
# with one release and with a short rst_n pulse on a crossing.
RESET_FLOOD := $(CHECKS)/reset_flood
RESET_FLOOD_PERIOD ?= 0.8571

reset-flood: $(CHECK_LANE_RTL) tb/cells/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tests/reset_flood_tb.sv
	@mkdir -p $(RESET_FLOOD)
	@printf '%s\n' $(abspath $^) > $(RESET_FLOOD)/rtl.f
	$(call simulate,$(RESET_FLOOD)/rtl.f,dfe_lane_reset_flood_tb,$(RESET_FLOOD)/rtl.log,+period_ns=$(RESET_FLOOD_PERIOD))
	@grep '^period' $(RESET_FLOOD)/rtl.log
	@grep -q '^RESET FLOOD PASS' $(RESET_FLOOD)/rtl.log || { tail -5 $(RESET_FLOOD)/rtl.log; exit 1; }

.PHONY: armed-edge ring-idle-reset

# Ring accesses at the edge of a timed command
# The bench arms adapt_start, hist_clear and switch in turn and places a
# switch write, a CMD_TIME write, a STATUS read or a CMD read in every clk
# cycle from E(C-9) to E(C+1).
ARMED_EDGE := $(CHECKS)/armed_edge
ARMED_EDGE_PERIOD ?= $(GRADE_PERIOD)

armed-edge: $(CHECK_LANE_RTL) tb/cells/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tests/armed_edge_tb.sv
	@mkdir -p $(ARMED_EDGE)
	@printf '%s\n' $(abspath $^) > $(ARMED_EDGE)/rtl.f
	$(call simulate,$(ARMED_EDGE)/rtl.f,dfe_lane_armed_edge_tb,$(ARMED_EDGE)/rtl.log,+period_ns=$(ARMED_EDGE_PERIOD))
	@grep '^period' $(ARMED_EDGE)/rtl.log
	@grep -q '^ARMED EDGE PASS' $(ARMED_EDGE)/rtl.log || { tail -5 $(ARMED_EDGE)/rtl.log; exit 1; }

# clk reset with the ring side idle
# Two chained lanes leave the clk reset while ring_clk has not yet started
# and the ring reset was given without a ring_clk edge, with the request
# registers at either power-up value. The port's assertions stay on. The
# simulator fails the run on a failed assertion but runs on to the end, so
# the bench cannot tell, and the pass line is printed here once the run has
# ended cleanly.
RING_IDLE_RESET := $(CHECKS)/ring_idle_reset
RING_IDLE_RESET_PERIOD ?= $(GRADE_PERIOD)

ring-idle-reset: $(CHECK_LANE_RTL) tb/cells/ICGx2_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tests/ring_idle_reset_tb.sv
	@mkdir -p $(RING_IDLE_RESET)
	@printf '%s\n' $(abspath $^) > $(RING_IDLE_RESET)/rtl.f
	$(call simulate,$(RING_IDLE_RESET)/rtl.f,dfe_lane_ring_idle_reset_tb,$(RING_IDLE_RESET)/rtl.log,+period_ns=$(RING_IDLE_RESET_PERIOD))
	@grep '^period' $(RING_IDLE_RESET)/rtl.log
	@grep -q ', 0 failed checks in the bench$$' $(RING_IDLE_RESET)/rtl.log || { tail -5 $(RING_IDLE_RESET)/rtl.log; exit 1; }
	@echo 'RING IDLE RESET PASS'
