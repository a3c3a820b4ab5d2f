# Tool commands of the build
#
# Variables that every level's make fragment may use:
#   PROJECT, BUILD          the checkout and its build folder, absolute
#   THREADS                 threads of every tool run
#   FLOW_HOME, PLATFORM_DIR the flow scripts and their ASAP7 platform
#   VTS                     threshold flavours in use
#   LIBS_SS, LIBS_TT, LIBS_FF   cell Liberty files of every flavour, by corner
#   LEFS                    technology and cell LEF files
#   SYNTH_DONT_USE          cells that synthesis may not use
#   FLOW_DONT_USE           cells that the flow's repair may not use (give it as DONT_USE_CELLS)
#   synthesize              recipe, $(call synthesize,TOP,FILES,SDC,OUT_FOLDER,EXTRA_LIBS,BLACKBOXES)
#   ORFS                    the flow's make, with the router in place of OpenROAD
#   orfs_given_netlist      $(call orfs_given_netlist,RESULTS_DIR): make options that keep the flow
#                           from synthesizing again
#   equivalence             recipe, $(call equivalence,TOP,RTL_FILES,ODB,OUT_FOLDER,CONSTANTS,REMOVED_PORTS,CLOCKS):
#                           the layout's netlist against the RTL, with inputs held as CONSTANTS
#                           (name=value ..), outputs that only the layout drives left out, and
#                           CLOCKS clk unless given
#   ROUTER                  the router, for our own scripts on its databases (ROUTER_RUN runs one)
#   PICTURE                 openroad, which draws the pictures that the router can't
#   TIMER_SETUP             Tcl that our own timing sessions in the router source before reading
#                           libraries (exported)
#   copy_if_changed         recipe, $(call copy_if_changed,FROM,TO): a copy whose time moves only
#                           when its content does
#   stamp                   recipe, $(call stamp,FILE,INPUTS): FILE changes only when the content
#                           of INPUTS does, so a stage that depends on it reruns only then
#   tree_options            $(call tree_options,SKEW,SLEW): the tree builder's options for a bound
#                           on skew and a clock slew at the registers to aim at (ps, SLEW may be
#                           empty), to give the flow as CTS_ARGS
# The top-level Makefile adds the tile's abstract: TILE_LEF, TILE_LIB_SS, TILE_LIB_FF, TILE_LIB_TT.

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VTS := RVT LVT SLVT

# Step to tool
#   synthesis        gatesyn
#   floorplan to placement, abstracts   laypnr inside OpenROAD-flow-scripts
#   equivalence      eqcheck, on gatesyn's reference of the RTL
#   pictures         openroad
GATESYN := gatesyn
EQCHECK := eqcheck
# A missing router must stop the flow, not let it fall back on another OpenROAD.
ROUTER := $(or $(shell command -v laypnr),laypnr-not-found)
ROUTER_RUN = $(ROUTER) -exit -no_splash -threads $(THREADS)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
# Settings that the router's timing sessions of our own source first
export TIMER_SETUP := $(PROJECT)/tools/timer.tcl

# Cell libraries
# The platform's own releases of each file, as its corner lists name them
lib_names := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
             SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
libs_at = $(foreach vt,$(VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(lib_names))))
LIBS_SS := $(call libs_at,SS)
LIBS_TT := $(call libs_at,TT)
LIBS_FF := $(call libs_at,FF)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Barred cells
# DFFHQx4 has no scan twin. The flow keeps its platform's list and frees the
# scan flops, so that repair may size them after the scan swap.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SEQUENTIAL_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) $(SEQUENTIAL_DONT_USE) SDFH*
FLOW_DONT_USE := $(PLATFORM_DONT_USE) $(SEQUENTIAL_DONT_USE)

define synthesize
mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_LIBS='$(LIBS_SS) $(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_LEFS='$(LEFS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
$(GATESYN) $(PROJECT)/tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one below. With several clocks its
# guard against pulses is turned off, so crossings stay unchecked there.
define equivalence
rm -rf $(4) && mkdir -p $(4)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBS_SS)) $(addprefix --remove-port ,$(6)) \
  -o $(4)/in/ref.v $(2) > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
ODB_FILE=$(3) NETLIST_FILE=$(4)/in/layout.v REMOVE_PORTS='$(6)' $(ROUTER_RUN) \
  $(PROJECT)/flow/common/netlist.tcl > $(4)/netlist.log 2>&1 || { tail -20 $(4)/netlist.log; exit 1; }
printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/layout.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS_SS),'$(lib)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(or $(7),clk),'$(clock)'))]" \
  $(if $(word 2,$(7)),"control_rule: off") \
  "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(5))))}" \
  "budget_wall_s: 1800" "threads: $(THREADS)" > $(4)/job.yaml
cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
tail -1 $(4)/eqcheck.log
endef
comma := ,
space := $(eval) $(eval)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' PNR_TOOL=laypnr
orfs_given_netlist = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc

# The tree builder spends skew on setup paths unless -max_skew bounds it.
# An empty SLEW leaves the builder's own aim.
tree_options = -max_skew $(1)$(if $(2), -max_slew $(2))

define copy_if_changed
@mkdir -p $(dir $(2))
@cmp -s $(1) $(2) || cp $(1) $(2)
endef

define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Simulation
#   SIMULATOR             poppy, in four states, every register from X
#   SIMULATION_SECONDS    time limit of one run
#   NETLIST_SIMULATION    options for a netlist with the kit's cell models
#   simulate              recipe, $(call simulate,FILE_LIST,TOP,LOG,OPTIONS): builds and runs a bench in one
#                         step; it fails on $error, a failed assertion, a crash or the time limit, and
#                         shows the end of the log then
#   SIMULATE_COMMAND      the simulator's command up to its sources, for scripts that run it themselves
SIMULATOR := poppy
SIMULATION_SECONDS ?= 1800
NETLIST_SIMULATION := -nospecify
SIMULATE_COMMAND = $(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps

define simulate
@mkdir -p $(dir $(3))
timeout $(SIMULATION_SECONDS) $(SIMULATOR) sim -f $(1) --top $(2) --threads $(THREADS) --timescale 1ns/1ps \
  $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
