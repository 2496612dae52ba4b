# Command lines of the flow's tools; the settings are in flow/<level>.mk

FLOW_BUILD ?= build/flow
# Placement and routing repeat exactly only at one thread count, which the tapeout digest
# records, so the count is fixed here and a command line cannot change it.
override THREADS = 8
PYTHON ?= python3

ifeq ($(LEVEL),)

# Entry points for the project's Makefile: the 1.06 GHz die, and the 1.2 GHz grade
part-%:
	$(MAKE) -f tools/tools.mk LEVEL=oce_part $*
top-%:
	$(MAKE) -f tools/tools.mk LEVEL=oce_top $*
part1200-%:
	$(MAKE) -f tools/tools.mk LEVEL=oce_part_1200 $*
top1200-%:
	$(MAKE) -f tools/tools.mk LEVEL=oce_top_1200 $*
topeco2-%:
	$(MAKE) -f tools/tools.mk LEVEL=oce_top_eco2 $*

else

include flow/$(LEVEL).mk

export THREADS
export FLOW_DIR = $(CURDIR)/flow
export RESULTS_DIR = $(abspath $(FLOW_BUILD)/$(LEVEL))
export SDC_HELPER_DIR = /opt/signoff
# Settings of the router's own repair commands, for the top only
export REPAIR_HOOK = $(if $(filter oce_top,$(DESIGN_NAME)),$(CURDIR)/tools/hooks/repair.tcl)
export ECO_HOOK = $(if $(filter oce_top,$(DESIGN_NAME)),$(CURDIR)/tools/hooks/eco.tcl)
# Routing layers of the links across the south channel, where a level's settings give them
export LINK_HOOK = $(if $(LINK_LAYERS),$(CURDIR)/tools/hooks/links.tcl)
RESULTS = $(FLOW_BUILD)/$(LEVEL)
SYNTH_MACRO_LIB_FILES ?= $(MACRO_LIB_FILES)

# RTL_FILES_<level> and FLOW_SDC_<level> on the command line replace the design
# file's list and the level's SDC for one level alone.
RTL_FILES = $(or $(RTL_FILES_$(LEVEL)),$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
# The design file's defines, as NAME=VALUE; only the grade's set any
RTL_DEFINES := $(shell $(PYTHON) -c \
  'import json; print(" ".join(f"{k}={v}" for k, v in json.load(open("$(DESIGN_JSON)")).get("defines", {}).items()))')
export FLOW_SDC := $(abspath $(or $(FLOW_SDC_$(LEVEL)),$(FLOW_SDC)))
SDC_INPUTS = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

LAYPNR = laypnr -exit
RUN_LOG = 2>&1 | tee $(RESULTS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
SHELL = /bin/bash

# Settings and inputs that only one level's stages read
FLOORPLAN_VARS_oce_top = PARTITION_INSTANCES PIN_STRIP_WIDTH PARTITION_CHANNEL NORTH_STRIP TAP_REGION_WIDTH TAP_REGION_HEIGHT TAP_REGION_PATTERN REVISION_OFFSET_X REVISION_OFFSET_Y CHANNEL_MOUTH_WIDTH SOUTH_CHANNEL_TRACKS_PER_UM \
  SOUTH_CHANNEL_TRACK_USE SOUTH_CHANNEL_MIN TOP_LOGIC_UTILIZATION STRIP_ASPECT CORE_MARGIN_SOUTH TAP_HISTORY_INSTANCE REF_STORE_INSTANCE TOP_MACRO_GAP CORE_MARGIN \
  WEST_PORT_PATTERNS CHANNEL_FREE_NETS WEST_PIN_LAYERS WEST_PIN_PITCH MACRO_TRACK_PITCH
FLOORPLAN_VARS_oce_part = MACRO_TRACK_PITCH
FLOORPLAN_INPUTS_oce_top = $(PARTITION_LEF) $(PARTITION_LIB)
PDN_VARS_oce_part = PDN_MACRO_M5_PITCH PDN_MACRO_M5_OFFSET
PDN_VARS_oce_top = PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_OFFSET PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_OFFSET PDN_M8_M9_CUTS PDN_PARTITION_M7_PITCH \
  PDN_M6_M7_CUT_PITCH PDN_M8_M9_CUT_PITCH PARTITION_MASTER MACRO_MASTERS
STITCH_VARS_oce_top = PARTITION_INSTANCES PARTITION_CHAINS CORE_CLOCK_PORT
STITCH_INPUTS_oce_top = $(PARTITION_SCAN_LISTING)
CHECK_VARS_oce_part = HISTORY_MACRO_REGEXP
CHECK_VARS_oce_top = PARTITION_INSTANCES SOUTH_CHANNEL_MIN NORTH_STRIP
# From the clock tree on, the top's stages read the partition's view of each corner and
# run with the environment that its settings give (STAGE_ENV).
STAGE_VARS_oce_top = STAGE_ENV PARTITION_INSTANCES DETECTOR_INPUT_BUFFER PORT_BUFFER NORTH_STRIP PIN_STRIP_WIDTH CORE_MARGIN CORE_CLOCK_PORT MACRO_MASTERS CTS_NDR \
  DETECTOR_DELAY_PORTS PARTITION_CLOCK_BUFFER PARTITION_PORT_LATENCY PARTITION_CLOCK_BUFFERS CLOCK_GATE_PATTERN CTS_BUFFERS
STAGE_INPUTS_oce_top = $(PARTITION_LIB) $(PARTITION_FAST_LIB) tools/hooks/repair.tcl flow/top/clock_balance.tcl flow/top/channel_rows.tcl
# The top's timing views come at the slow, typical and fast corners, each with the partition's
# view of the same corner and the memories' typical view. The kit's typical cells are named as
# its slow ones with TT for SS.
ifeq ($(DESIGN_NAME),oce_top)
export VIEW_CORNERS ?= ss tt ff
export VIEW_SDC ?= $(abspath flow/sdc/oce_top_view.sdc)
PARTITION_TYPICAL_LIB = $(abspath $(PARTITION_RESULTS)/oce_part_tt.lib)
VIEW_LIB_FILES_ss ?= $(LIB_FILES) $(PARTITION_LIB)
VIEW_LIB_FILES_tt ?= $(subst _SS_nldm_,_TT_nldm_,$(LIB_FILES)) $(PARTITION_TYPICAL_LIB)
VIEW_LIB_FILES_ff ?= $(FAST_LIB_FILES)
VIEW_MACRO_LIB_FILES ?= $(SYNTH_MACRO_LIB_FILES)
endif
VIEW_INPUTS_oce_top = $(PARTITION_LIB) $(PARTITION_TYPICAL_LIB) $(PARTITION_FAST_LIB)
CTS_SCRIPT ?= flow/cts.tcl
GDS_INPUTS_oce_top = $(PARTITION_RESULTS)/final.gds

# Stage keys
# A stage runs again only when the content of its inputs or the values of its
# settings change, so a rebuilt file that comes out the same stops the chain.
define stage_key
$(RESULTS)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach v,CORE_CLOCK_PERIOD $(3),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE synth floorplan swap pdn place1 stitch place cts grt route eco final gds gate timing-modes abstract view-check picture check check-bad eqcheck run-script
FORCE:

# Synthesis
SYNTH_VARS = SLVT_MAX_PERCENT LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS SYNTH_EFFORT SYNTH_BLACKBOXES SYNTH_INCLUDE_DIRS SYNTH_DONT_TOUCH THREADS \
  RTL_DEFINES
$(eval $(call stage_key,synth,$(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl,$(SYNTH_VARS)))
$(RESULTS)/synth.v: $(RESULTS)/synth.key
	SYNTH_DIR=$(RESULTS_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC_FILES="$(FLOW_SDC)" MACRO_LIB_FILES="$(SYNTH_MACRO_LIB_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	gatesyn tools/synth.tcl $(call RUN_LOG,synth)
synth: $(RESULTS)/synth.v

# Worst paths of the synthesized top by region, with the partitions timed by the slow view that
# REGIONS_PARTITION_LIB gives (the level's own partition's by default)
REGIONS_PARTITION_LIB ?= $(PARTITION_LIB)
SYNTH_REGIONS = solver u_solver.* links {u_link_* u_fit_*} mbist_tap {u_mbist.* u_tap.* u_tap_history.* u_bist_*} \
  ref_store u_ref_store.* register_port u_reg_port.*
.PHONY: synth-regions
synth-regions: $(RESULTS)/synth.v
	SYNTH_DIR=$(RESULTS_DIR) SYNTH_SDC_FILES="$(FLOW_SDC)" MACRO_LIB_FILES="$(SYNTH_MACRO_LIB_FILES) $(REGIONS_PARTITION_LIB)" \
	  SYNTH_REGIONS='$(SYNTH_REGIONS)' gatesyn tools/synth_regions.tcl > $(RESULTS)/synth_regions.rpt 2> $(RESULTS)/synth_regions.log
	@grep -E "^==|slack" $(RESULTS)/synth_regions.rpt

# Floorplan
export SYNTH_NETLIST = $(RESULTS_DIR)/synth.v
FLOORPLAN_VARS = CORE_UTILIZATION FIXED_DIE_SIZE CORE_MARGIN_Y HISTORY_MACRO_REGEXP MACRO_STACK_GAP SOUTH_LOGIC_HEIGHT OUTLINE_GRID_X \
  OUTLINE_GRID_Y MACRO_HALO_X MACRO_HALO_Y MACRO_PIN_STRIP_WIDTH MACRO_PIN_STRIP_DENSITY EDGE_PIN_LAYER \
  EDGE_PIN_MARGIN SOUTH_PIN_PITCH SCAN_PIN_LAYER TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  SCAN_CHAINS SCAN_SWAP_PATTERN SCAN_TWIN_AREA_RATIO $(FLOORPLAN_VARS_$(DESIGN_NAME))
$(eval $(call stage_key,floorplan,$(RESULTS)/synth.v $(SDC_INPUTS) flow/setup.tcl flow/keepouts.tcl \
  $(LEVEL_DIR)/floorplan.tcl $(FLOORPLAN_INPUTS_$(DESIGN_NAME)),$(FLOORPLAN_VARS)))
$(RESULTS)/floorplan.def: $(RESULTS)/floorplan.key
	$(LAYPNR) $(LEVEL_DIR)/floorplan.tcl $(call RUN_LOG,floorplan)
floorplan: $(RESULTS)/floorplan.def

# The top asks the partition for its abstract, timing model and chains, which
# that level brings up to date first. The call starts from a clean environment,
# so that none of the top's exported settings reaches the partition.
ifeq ($(DESIGN_NAME),oce_top)
$(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_SCAN_LISTING) &: FORCE
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" MAKEFLAGS="$$MAKEFLAGS" \
	  $(MAKE) -f tools/tools.mk LEVEL=$(PARTITION_LEVEL) FLOW_BUILD=$(FLOW_BUILD) abstract
endif

# Scan swap
SWAP_VARS = SCAN_TWIN_MAP SCAN_SWAP_PATTERN SCAN_ENABLE_PORT SCAN_EXCLUDE_CLOCKS
$(eval $(call stage_key,swap,$(RESULTS)/floorplan.def flow/scan/swap.tcl,$(SWAP_VARS)))
$(RESULTS)/swap.def: $(RESULTS)/swap.key
	$(LAYPNR) flow/scan/swap.tcl $(call RUN_LOG,swap)
swap: $(RESULTS)/swap.def

# Power grid
PDN_VARS = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET \
  PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH PDN_M6_OFFSET PDN_MACRO_HALO $(PDN_VARS_$(DESIGN_NAME))
$(eval $(call stage_key,pdn,$(RESULTS)/swap.def $(LEVEL_DIR)/pdn.tcl,$(PDN_VARS)))
$(RESULTS)/pdn.def: $(RESULTS)/pdn.key
	$(LAYPNR) $(LEVEL_DIR)/pdn.tcl $(call RUN_LOG,pdn)
pdn: $(RESULTS)/pdn.def

# First global placement, for the scan order
PLACE_VARS = PLACE_DONT_USE PLACE_DENSITY PLACE_SEED CLOCK_WIRE_LAYER ROUTING_LAYER_ADJUSTMENT REPORT_PATH_COUNT SPARE_CELLS SPARE_FLOP \
  SPARE_TIE_CELL SPARE_PITCH SPARE_MIN_RUN SPARE_DENSE_PATTERNS MACRO_HALO_X MACRO_HALO_Y
# Placement is timing-driven, so at the top it reads the partition's views as well.
PLACE_INPUTS_oce_top = $(PARTITION_LEF) $(PARTITION_LIB)
$(eval $(call stage_key,place1,$(RESULTS)/pdn.def $(SDC_INPUTS) flow/place.tcl $(PLACE_INPUTS_$(DESIGN_NAME)),$(PLACE_VARS)))
$(RESULTS)/place1.def: $(RESULTS)/place1.key
	PLACE_STEP=first PLACE_RESULT=place1 $(LAYPNR) flow/place.tcl $(call RUN_LOG,place1)
place1: $(RESULTS)/place1.def

# Scan stitch
STITCH_VARS = SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT SCAN_COLUMN_WIDTH SCAN_NOT_LAST LOCKUP_CELL $(STITCH_VARS_$(DESIGN_NAME))
$(eval $(call stage_key,stitch,$(RESULTS)/place1.def flow/scan/stitch.tcl $(STITCH_INPUTS_$(DESIGN_NAME)),$(STITCH_VARS)))
$(RESULTS)/stitch.def: $(RESULTS)/stitch.key
	$(LAYPNR) flow/scan/stitch.tcl $(call RUN_LOG,stitch)
stitch: $(RESULTS)/stitch.def

# Global placement with the chains
$(eval $(call stage_key,place,$(RESULTS)/stitch.def $(SDC_INPUTS) flow/place.tcl flow/spares.tcl flow/timing_report.tcl \
  $(PLACE_INPUTS_$(DESIGN_NAME)),$(PLACE_VARS)))
$(RESULTS)/place.def: $(RESULTS)/place.key
	PLACE_STEP=final PLACE_RESULT=place $(LAYPNR) flow/place.tcl $(call RUN_LOG,place)
place: $(RESULTS)/place.def $(RESULTS)/gate.rpt

# Clock tree, scan enable tree, setup and hold repair
CTS_VARS = FAST_LIB_FILES PLACE_DONT_USE CLOCK_WIRE_LAYER CLOCK_PORTS PORT_BUFFER MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MACRO_HALO_X CTS_MAX_SLEW \
  CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT PORT_ISOLATION CTS_BUFFERS
STAGE_REPORT = flow/corners.tcl flow/stage_report.tcl
$(eval $(call stage_key,cts,$(RESULTS)/place.def $(SDC_INPUTS) $(CTS_SCRIPT) $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(CTS_VARS) \
  $(STAGE_VARS_$(DESIGN_NAME))))
# The tree builder takes its slew and skew aims as options of its own.
CTS_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW) $(CTS_ARGS_$(DESIGN_NAME))
# The top's tree takes buffers alone, as the partition's tree does, so that both scale
# alike between the corners.
CTS_ARGS_oce_top = -apply_ndr $(CTS_NDR) -no_inverters
$(RESULTS)/cts.def: $(RESULTS)/cts.key
	$(STAGE_ENV) CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) $(CTS_SCRIPT) $(call RUN_LOG,cts)
cts: $(RESULTS)/cts.def

# Global route and repair on its wires
GRT_VARS = FAST_LIB_FILES PLACE_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SETUP_MARGIN \
  HOLD_MARGIN HOLD_BUFFER_PERCENT DECAP_CELLS DECAP_FILL DECAP_KEEP DECAP_MIN_GAP LINK_LAYERS
$(eval $(call stage_key,grt,$(RESULTS)/cts.def $(SDC_INPUTS) flow/grt.tcl flow/decaps.tcl $(LINK_HOOK) $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(GRT_VARS) \
  $(STAGE_VARS_$(DESIGN_NAME))))
$(RESULTS)/grt.def: $(RESULTS)/grt.key
	$(STAGE_ENV) $(LAYPNR) flow/grt.tcl $(call RUN_LOG,grt)
grt: $(RESULTS)/grt.def

# Detailed route
ROUTE_VARS = FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER EXTRACTION_RULES LINK_LAYERS
$(eval $(call stage_key,route,$(RESULTS)/grt.def $(SDC_INPUTS) flow/route.tcl $(LINK_HOOK) $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(ROUTE_VARS) \
  $(STAGE_VARS_$(DESIGN_NAME))))
$(RESULTS)/route.def: $(RESULTS)/route.key
	$(STAGE_ENV) $(LAYPNR) flow/route.tcl $(call RUN_LOG,route)
route: $(RESULTS)/route.def

# Repair on the routed layout, by the router's own rounds where a hook gives them: first
# under the flow's constraints, then under scan capture's, whose clk paths into the
# register-port and TCK data trees the flow's constraints do not time
ECO_VARS = FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER EXTRACTION_RULES ECO_HOOK LINK_LAYERS ROUTED_HOLD_MARGIN
ECO_TEST_SDC = $(abspath flow/sdc/$(DESIGN_NAME)_capture.sdc)
$(eval $(call stage_key,eco,$(RESULTS)/route.def $(SDC_INPUTS) flow/eco.tcl $(ECO_HOOK) $(REPAIR_HOOK) $(LINK_HOOK) $(STAGE_REPORT) \
  $(STAGE_INPUTS_$(DESIGN_NAME)),$(ECO_VARS) $(STAGE_VARS_$(DESIGN_NAME))))
$(RESULTS)/eco.def: $(RESULTS)/eco.key
	$(STAGE_ENV) ECO_FROM=route ECO_RESULT=eco ECO_SDC=$(FLOW_SDC) $(LAYPNR) flow/eco.tcl $(call RUN_LOG,eco)
$(eval $(call stage_key,eco_test,$(RESULTS)/eco.def $(SDC_INPUTS) $(ECO_TEST_SDC) flow/eco.tcl $(ECO_HOOK) $(REPAIR_HOOK) $(LINK_HOOK) \
  $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(ECO_VARS) $(STAGE_VARS_$(DESIGN_NAME))))
$(RESULTS)/eco_test.def: $(RESULTS)/eco_test.key
	$(STAGE_ENV) ECO_FROM=eco ECO_RESULT=eco_test ECO_SDC=$(ECO_TEST_SDC) $(LAYPNR) flow/eco.tcl $(call RUN_LOG,eco_test)
eco: $(RESULTS)/eco_test.def

# Fillers, checks and the final database, with routed timing of each sign-off mode
# An ECO's level takes its final database from its own stage instead.
FINAL_VARS = FAST_LIB_FILES FILL_CELLS EXTRACTION_RULES
ifeq ($(ECO_FROM_LEVEL),)
$(eval $(call stage_key,final,$(RESULTS)/eco_test.def $(SDC_INPUTS) flow/final.tcl $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(FINAL_VARS) \
  $(STAGE_VARS_$(DESIGN_NAME))))
$(RESULTS)/final.def: $(RESULTS)/final.key
	$(STAGE_ENV) $(LAYPNR) flow/final.tcl $(call RUN_LOG,final)
endif
FINAL_MODE_REPORTS = $(foreach mode,$(TIMING_MODES),$(RESULTS)/final_$(mode)_timing.rpt)
$(RESULTS)/final_%_timing.rpt: $(RESULTS)/final.def flow/final_mode.tcl $(STAGE_REPORT) $(SDC_INPUTS)
	$(STAGE_ENV) MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_$*.sdc) TIMING_MODE=$* $(LAYPNR) flow/final_mode.tcl \
	  $(call RUN_LOG,final_$*)
final: $(RESULTS)/final.def $(FINAL_MODE_REPORTS)
	@for report in $(RESULTS)/final_timing.rpt $(FINAL_MODE_REPORTS); do echo "$$report:"; head -4 $$report; done

# GDS: the routed DEF with the kit's cell layouts
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/gds.py $(GDS_INPUTS_$(DESIGN_NAME))
	klayout -zz -rd def_file=$(abspath $<) -rd out=$(abspath $@) -rd tech="$(KLAYOUT_TECH)" \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/gds.py $(call RUN_LOG,gds)
gds: $(RESULTS)/final.gds

# Placed timing of each sign-off mode
MODE_REPORTS = $(foreach mode,$(TIMING_MODES),$(RESULTS)/place_$(mode)_timing.rpt)
$(RESULTS)/place_%_timing.rpt: $(RESULTS)/place.def flow/mode_timing.tcl flow/timing_report.tcl $(SDC_INPUTS)
	MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_$*.sdc) PLACE_RESULT=place_$* \
	  $(LAYPNR) flow/mode_timing.tcl $(call RUN_LOG,timing_$*)
timing-modes: $(MODE_REPORTS)
	@for report in $(MODE_REPORTS); do echo "$$report: $$(head -2 $$report | tr '\n' ' ')"; done

# Named paths in the functional mode, on the synthesized netlist and on the placed design
NAMED_PATHS_oce_part = g_lane[3].u_branch_stats.match_prior_d4$$_SDFF_PP0_/CLK g_lane[3].u_branch_stats.u_bank_ram.u_macro/wdata_in[59] \
  g_lane[3].u_branch_stats.read_d4[14]$$_DFF_P_/CLK g_lane[3].u_branch_stats.u_bank_ram.u_macro/wdata_in[33]
NAMED_PATHS_oce_top = u_solver.u_datapath.shifted[0]$$_SDFF_PP0_/CLK u_solver.overflow$$_SDFFE_PP0P_/D
NAMED_REGIONS_oce_top = solver u_solver.* links {u_link_* u_fit_*} ref_store u_ref_store.* tap_history u_tap_history.* \
  mbist_tap {u_mbist.* u_tap.* u_bist_*} register_port u_reg_port.*
.PHONY: named-paths
named-paths: $(RESULTS)/place.def
	$(foreach stage,floorplan place,MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_func.sdc) NAMED_PATHS='$(NAMED_PATHS_$(DESIGN_NAME))' \
	  NAMED_REGIONS='$(NAMED_REGIONS_$(DESIGN_NAME))' NAMED_PATHS_STAGE=$(stage) NAMED_PATHS_REPORT=$(abspath $(RESULTS))/named_paths_$(stage).rpt \
	  $(LAYPNR) flow/named_paths.tcl $(call RUN_LOG,named_paths_$(stage)) &&) true
	@head -n 2 $(RESULTS)/named_paths_floorplan.rpt $(RESULTS)/named_paths_place.rpt
	@head -n 20 $(wildcard $(RESULTS)/named_paths_*.rpt.regions) /dev/null

# The same paths after the clock tree, once routed and on the final layout, and on the final
# layout again with the delay model of the project's timing sessions
NAMED_ROUTED_STAGES = cts route final
.PHONY: named-paths-routed
named-paths-routed: $(RESULTS)/final.def
	$(foreach stage,$(NAMED_ROUTED_STAGES) final_model,MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_func.sdc) \
	  NAMED_PATHS='$(NAMED_PATHS_$(DESIGN_NAME))' NAMED_REGIONS='$(NAMED_REGIONS_$(DESIGN_NAME))' \
	  NAMED_PATHS_STAGE=$(patsubst %_model,%,$(stage)) \
	  $(if $(filter %_model,$(stage)),TIMING_HOOK=$(TIMING_HOOK)) NAMED_PATHS_REPORT=$(abspath $(RESULTS))/named_paths_$(stage).rpt \
	  $(STAGE_ENV) $(LAYPNR) flow/named_paths.tcl $(call RUN_LOG,named_paths_$(stage)) &&) true
	@head -n 2 $(foreach stage,$(NAMED_ROUTED_STAGES) final_model,$(RESULTS)/named_paths_$(stage).rpt)
	@head -n 20 $(wildcard $(RESULTS)/named_paths_*.rpt.regions) /dev/null

# Placement gate, which fails the flow on faults that CI must see
$(RESULTS)/gate.rpt: $(RESULTS)/place.def flow/gate.tcl
	rm -f $@ $(RESULTS)/gate_faults.rpt
	$(LAYPNR) flow/gate.tcl $(call RUN_LOG,gate)
gate: $(RESULTS)/gate.rpt

# Abstract and timing views of a hardened level, one corner a session
VIEW_LAYOUT = $(LEVEL)
VIEW_RESULTS = $(FLOW_BUILD)/$(VIEW_LAYOUT)
VIEW_LOG = 2>&1 | tee $(VIEW_RESULTS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
VIEW_FILES = $(VIEW_RESULTS)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_RESULTS)/$(DESIGN_NAME)_$(corner).lib)
VIEW_MACRO_LIB_FILES ?= $(MACRO_LIB_FILES)
# The top's timing views go to the chip with the sign-off run's parasitics, so each is written from
# that run's extraction of its corner, which counts the kit's via resistance. The partition's stay
# on the router's extraction, against which the top was laid out and signed off.
SIGNOFF_BUILD ?= build/signoff
VIEW_SPEF_NAME_ss = SS
VIEW_SPEF_NAME_tt = TT
VIEW_SPEF_NAME_ff = FF
VIEW_SPEF_oce_part = $(abspath $(VIEW_RESULTS)/final.spef)
VIEW_SPEF_oce_top = $(abspath $(SIGNOFF_BUILD)/$(VIEW_LAYOUT)/parasitics/$(VIEW_SPEF_NAME_$(1)).spef)
VIEW_SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(call VIEW_SPEF_$(DESIGN_NAME),$(corner)))
$(VIEW_FILES) &: $(VIEW_RESULTS)/final.def $(LEVEL_DIR)/abstract.tcl $(SDC_INPUTS) $(VIEW_SDC) $(VIEW_INPUTS_$(DESIGN_NAME)) \
  $(VIEW_SPEF_FILES)
	$(foreach corner,$(VIEW_CORNERS),RESULTS_DIR=$(abspath $(VIEW_RESULTS)) VIEW_CORNER=$(corner) \
	  VIEW_SPEF=$(call VIEW_SPEF_$(DESIGN_NAME),$(corner)) \
	  LIB_FILES="$(VIEW_LIB_FILES_$(corner))" MACRO_LIB_FILES="$(VIEW_MACRO_LIB_FILES)" \
	  $(LAYPNR) $(LEVEL_DIR)/abstract.tcl $(call VIEW_LOG,abstract_$(corner)) &&) true
abstract: $(VIEW_FILES)
.PHONY: view-gds
view-gds: $(VIEW_RESULTS)/final.gds

# Plain SDC of each mode for the views, written on the final layout from the mode's own SDC, with
# the budgets resolved against the routed tree. The sign-off run's slow parasitics are read, which
# the views ship, so that each budget takes the reference pin that sign-off's timing takes there.
SIGNOFF_BUILD ?= build/signoff
VIEW_SDC_SPEF = $(SIGNOFF_BUILD)/$(VIEW_LAYOUT)/parasitics/SS.spef
VIEW_SDC_FILES = $(foreach mode,$(TIMING_MODES),$(VIEW_RESULTS)/sdc/$(DESIGN_NAME)_$(mode).sdc)
$(VIEW_RESULTS)/sdc/$(DESIGN_NAME)_%.sdc: $(VIEW_RESULTS)/final.def $(VIEW_SDC_SPEF) flow/view_sdc.tcl flow/sdc/$(DESIGN_NAME)_%.sdc \
  $(SDC_INPUTS) $(VIEW_INPUTS_$(DESIGN_NAME))
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(VIEW_RESULTS)) MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_$*.sdc) TIMING_MODE=$* \
	  VIEW_SDC_FILE=$(abspath $@) VIEW_SPEF=$(abspath $(VIEW_SDC_SPEF)) LIB_FILES="$(VIEW_LIB_FILES_$(firstword $(VIEW_CORNERS)))" \
	  MACRO_LIB_FILES="$(VIEW_MACRO_LIB_FILES)" $(LAYPNR) flow/view_sdc.tcl $(call VIEW_LOG,view_sdc_$*)
.PHONY: view-sdc
view-sdc: $(VIEW_SDC_FILES)

# Each mode's constraints, and the flow's and views', written out on the final layout from the
# SDC of commit SDC_BEFORE and from the working tree, for a change that must leave them as they are
SDC_BEFORE ?= HEAD
SDC_COMPARE_DIR = $(RESULTS)/sdc_compare
sdc_written = RESULTS_DIR=$(abspath $(VIEW_RESULTS)) MODE_SDC=$(1)/$(DESIGN_NAME)_$(2).sdc TIMING_MODE=$(2) \
  VIEW_SDC_FILE=$(abspath $(SDC_COMPARE_DIR))/$(2)_$(3).sdc VIEW_SPEF=$(abspath $(VIEW_SDC_SPEF)) \
  $(STAGE_ENV) $(LAYPNR) flow/view_sdc.tcl > $(SDC_COMPARE_DIR)/$(2)_$(3).log 2>&1
.PHONY: sdc-compare
sdc-compare: $(VIEW_RESULTS)/final.def $(VIEW_SDC_SPEF)
	rm -rf $(SDC_COMPARE_DIR)
	mkdir -p $(SDC_COMPARE_DIR)/before
	git archive $(SDC_BEFORE) flow/sdc | tar -x -C $(SDC_COMPARE_DIR)/before
	@$(foreach mode,$(TIMING_MODES) flow view,\
	  $(call sdc_written,$(abspath $(SDC_COMPARE_DIR))/before/flow/sdc,$(mode),before) && \
	  $(call sdc_written,$(CURDIR)/flow/sdc,$(mode),after) && \
	  tail -n +2 $(SDC_COMPARE_DIR)/$(mode)_before.sdc > $(SDC_COMPARE_DIR)/$(mode)_before.body && \
	  tail -n +2 $(SDC_COMPARE_DIR)/$(mode)_after.sdc > $(SDC_COMPARE_DIR)/$(mode)_after.body && \
	  if cmp -s $(SDC_COMPARE_DIR)/$(mode)_before.body $(SDC_COMPARE_DIR)/$(mode)_after.body; \
	    then echo "$(DESIGN_NAME) $(mode): written SDC identical"; \
	    else echo "$(DESIGN_NAME) $(mode): written SDC differs" >> $(SDC_COMPARE_DIR)/differs.txt; fi &&) true
	@if [ -e $(SDC_COMPARE_DIR)/differs.txt ]; then cat $(SDC_COMPARE_DIR)/differs.txt; exit 1; fi

# Hand-off views read back on the netlist, one session each: the abstract beside the kit's LEFs,
# each timing view, and each mode's SDC, which must time the netlist with the slow corner's
# parasitics as the project's SDC does. Every shape of the GDS must lie inside the abstract's
# outline. The top links the partition's views.
VIEWS_BUILD ?= build/views
VIEW_DIR = $(abspath $(VIEWS_BUILD)/$(DESIGN_NAME))
VIEW_CHECK_ENV = RESULTS_DIR=$(abspath $(VIEW_RESULTS)) VIEW_NETLIST=$(VIEW_DIR)/$(DESIGN_NAME).v \
  MACRO_LEFS="$(VIEW_CHECK_LEFS_$(DESIGN_NAME))" LIB_FILES="$(VIEW_CHECK_LIBS_$(DESIGN_NAME))" MACRO_LIB_FILES=
VIEW_CHECK_LEFS_oce_part = $(MACRO_LEFS)
VIEW_CHECK_LEFS_oce_top = $(filter-out $(PARTITION_LEF),$(MACRO_LEFS)) $(abspath $(VIEWS_BUILD)/oce_part/oce_part.lef)
VIEW_CHECK_LIBS_oce_part = $(LIB_FILES) $(MACRO_LIB_FILES)
VIEW_CHECK_LIBS_oce_top = $(LIB_FILES) $(SYNTH_MACRO_LIB_FILES) $(abspath $(VIEWS_BUILD)/oce_part/oce_part_ss.lib)
VIEW_CHECK_MODES ?= $(TIMING_MODES)
VIEW_TIMING_ENV = VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_NAME)_ss.spef VIEW_SLACK_FILE=$(abspath $(VIEW_RESULTS))/view_check_$(1).slack
.PHONY: view-check-lef view-check-lib view-check-sdc view-check-gds
view-check: view-check-lef view-check-lib view-check-sdc view-check-gds
view-check-lef:
	@mkdir -p $(VIEW_RESULTS)
	$(VIEW_CHECK_ENV) VIEW_LEF=$(VIEW_DIR)/$(DESIGN_NAME).lef $(LAYPNR) flow/view_check.tcl $(call VIEW_LOG,view_check_lef)
view-check-lib:
	@mkdir -p $(VIEW_RESULTS)
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_ENV) VIEW_LIB=$(VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib \
	  $(LAYPNR) flow/view_check.tcl $(call VIEW_LOG,view_check_$(corner)) &&) true
# The project's SDC is timed first, in a session of its own, and the shipped SDC is compared with it.
view-check-sdc:
	@mkdir -p $(VIEW_RESULTS)
	$(foreach mode,$(VIEW_CHECK_MODES),rm -f $(VIEW_RESULTS)/view_check_$(mode).slack && \
	  $(VIEW_CHECK_ENV) $(call VIEW_TIMING_ENV,$(mode)) VIEW_REFERENCE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_$(mode).sdc) \
	  $(LAYPNR) flow/view_check.tcl $(call VIEW_LOG,view_check_$(mode)_reference) && \
	  $(VIEW_CHECK_ENV) $(call VIEW_TIMING_ENV,$(mode)) VIEW_MODE_SDC=$(VIEW_DIR)/sdc/$(DESIGN_NAME)_$(mode).sdc \
	  $(LAYPNR) flow/view_check.tcl $(call VIEW_LOG,view_check_$(mode)) &&) true
view-check-gds:
	@mkdir -p $(VIEW_RESULTS)
	$(PYTHON) scripts/gds_outline.py --gds $(VIEW_DIR)/$(DESIGN_NAME).gds --lef $(VIEW_DIR)/$(DESIGN_NAME).lef \
	  --tech $(KLAYOUT_TECH) $(call VIEW_LOG,view_check_gds)

# Picture
$(RESULTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	openroad -no_init -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1
	@if grep -q "Failed to write image" $(RESULTS)/picture.log; then rm -f $@; echo "no picture written"; exit 1; fi
picture: $(RESULTS)/place.png
.PHONY: picture-final
picture-final: $(RESULTS)/final.png

# Any layout script in this level's environment, for inspection
run-script:
	$(STAGE_ENV) $(LAYPNR) $(SCRIPT)

# Floorplan and scan check
CHECK_VARS = CORE_UTILIZATION FIXED_DIE_SIZE MAX_ROUTING_LAYER MACRO_MASTERS MACRO_HALO_X MACRO_HALO_Y MACRO_PIN_STRIP_DENSITY \
  SCAN_CHAINS $(CHECK_VARS_$(DESIGN_NAME))
CHECK_DEF ?= $(RESULTS)/place.def
CHECK_SCAN ?= $(RESULTS)/scan_chains.txt
CHECK_OUTLINE_oce_part = --outline $(RESULTS)/outline.rpt
# Settings, spoiled copies and logs of the check
CHECK_DIR ?= $(RESULTS)
check: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@{ $(foreach v,$(CHECK_VARS),echo '$(v) = $($(v))';) } > $(CHECK_DIR)/settings.txt
	$(PYTHON) scripts/check_floorplan.py --level $(DESIGN_NAME) --def $(CHECK_DEF) \
	  --settings $(CHECK_DIR)/settings.txt --scan $(CHECK_SCAN) $(CHECK_OUTLINE_$(DESIGN_NAME)) --lef $(SC_LEF) $(MACRO_LEFS)

# The check must fail on a spoiled copy of the placed design: a macro turned to
# face the die edge, the top routing layer raised in the settings, at the partition a
# synthesized area 100 um2 over the outline's budget, and where the outline is fixed, another
# width in the settings.
BAD_MACRO = $(firstword $(MACRO_MASTERS))
CHECK_BAD_OUTLINE_oce_part = --outline $(CHECK_DIR)/outline_bad.rpt
check-bad: check
	sed -E '0,/($(BAD_MACRO) \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) N ;/s//\1 FN ;/' $(CHECK_DEF) > $(CHECK_DIR)/check_bad.def
	sed -e 's/^MAX_ROUTING_LAYER = .*/MAX_ROUTING_LAYER = M9/' -e 's/^FIXED_DIE_SIZE = [0-9.]* /FIXED_DIE_SIZE = 95.04 /' \
	  $(CHECK_DIR)/settings.txt > $(CHECK_DIR)/settings_bad.txt
	$(if $(CHECK_OUTLINE_$(DESIGN_NAME)),awk '$$1 == "synthesized_cell_area_um2" {$$2 = $$2 + 100} {print}' \
	  $(RESULTS)/outline.rpt > $(CHECK_DIR)/outline_bad.rpt)
	! $(PYTHON) scripts/check_floorplan.py --level $(DESIGN_NAME) --def $(CHECK_DIR)/check_bad.def \
	  --settings $(CHECK_DIR)/settings_bad.txt --scan $(CHECK_SCAN) $(CHECK_BAD_OUTLINE_$(DESIGN_NAME)) --lef $(SC_LEF) $(MACRO_LEFS) \
	  > $(CHECK_DIR)/check_bad.log
	grep -q "is MY, not R0" $(CHECK_DIR)/check_bad.log
	grep -q "MAX_ROUTING_LAYER is M9" $(CHECK_DIR)/check_bad.log
	$(if $(CHECK_OUTLINE_$(DESIGN_NAME)),grep -q "over the outline's budget" $(CHECK_DIR)/check_bad.log)
	$(if $(FIXED_DIE_SIZE),grep -q "is not the fixed outline 95.04" $(CHECK_DIR)/check_bad.log)
	@echo "floorplan check failed on the spoiled copy, as it must:"
	@grep FAIL $(CHECK_DIR)/check_bad.log

# It must also fail on a copy in which one spare flop is put to use as a metal fix
# would do it (clock from a leaf net, QN into a spare gate) but left off the chains.
.PHONY: check-spare-bad
SPARE_BAD_FAIL = is in use but on no chain: its clock pin is on .*, not on a tie net and its QN drives
check-spare-bad: check
	$(PYTHON) scripts/spare_use_copy.py $(CHECK_DEF) $(CHECK_DIR)/check_spare_bad.def > $(CHECK_DIR)/check_spare_bad.txt
	@cat $(CHECK_DIR)/check_spare_bad.txt
	! $(PYTHON) scripts/check_floorplan.py --level $(DESIGN_NAME) --def $(CHECK_DIR)/check_spare_bad.def \
	  --settings $(CHECK_DIR)/settings.txt --scan $(CHECK_SCAN) $(CHECK_OUTLINE_$(DESIGN_NAME)) --lef $(SC_LEF) $(MACRO_LEFS) \
	  > $(CHECK_DIR)/check_spare_bad.log
	grep -q "^FAIL spare flop $$(cut -d ' ' -f 1 $(CHECK_DIR)/check_spare_bad.txt) $(SPARE_BAD_FAIL) " $(CHECK_DIR)/check_spare_bad.log
	test $$(grep -c '^FAIL' $(CHECK_DIR)/check_spare_bad.log) -eq 1
	@echo "floorplan and scan check failed on the copy with a used spare flop, as it must:"
	@grep FAIL $(CHECK_DIR)/check_spare_bad.log

# Equivalence of the placed netlist with the RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. The chains are
# stitched by then, so scan_en is held low and the scan outputs leave both sides.
# Tap cells have no function and leave the netlist.
EQ_DIR = $(shell realpath -m $(RESULTS))/eqcheck
EQ_LIBS = $(LIB_FILES) $(SYNTH_MACRO_LIB_FILES)
EQ_CLOCKS_oce_part = clk
EQ_CLOCKS_oce_top = clk reg_clk tck
# With several clocks the control rule cannot hold, and crossings are left to sign-off.
EQ_CONTROL_RULE_oce_top = off
EQ_REMOVED_PORT = $(SCAN_OUT_PORT)
comma = ,
# Equivalence of the placed netlist with the RTL
equivalence: eqcheck

eqcheck: $(RESULTS)/place.def
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(RESULTS)/stages $(EQ_DIR)/in/stages
	sed -e '/^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$$/d' -e '/^    $(EQ_REMOVED_PORT),$$/d' \
	  -e '/^ output \[[0-9]*:0\] $(EQ_REMOVED_PORT);$$/d' -e '/^ assign $(EQ_REMOVED_PORT)\[[0-9]*\] = /d' \
	  $(RESULTS)/place.v > $(EQ_DIR)/in/net.v
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach module,$(SYNTH_BLACKBOXES),--blackbox $(module)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --remove-port $(EQ_REMOVED_PORT) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(RTL_FILES)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS_$(DESIGN_NAME)))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  $(if $(EQ_CONTROL_RULE_$(DESIGN_NAME)),echo "control_rule: $(EQ_CONTROL_RULE_$(DESIGN_NAME))";) } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep "Verdict" $(EQ_DIR)/eqcheck.out; exit $$status
EQ_BUDGET = 900


# Metal-only ECO (ECO_NAME) on the released routed database of ECO_FROM_LEVEL: the patches applied
# to a copy of the RTL and bench, the copy synthesized for equivalence, and the gate-level patch put
# on the released spares by the layout's own stage, after the released layouts match their digests
ifneq ($(ECO_FROM_LEVEL),)
ECO_FROM = $(FLOW_BUILD)/$(ECO_FROM_LEVEL)
ECO_BUILD = build/$(ECO_NAME)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_DESIGN = $(ECO_BUILD)/$(DESIGN_NAME)_$(ECO_NAME).json
ECO_SYNTH = $(ECO_BUILD)/flow/$(ECO_FROM_LEVEL)/synth.v
ECO_WORK = $(RESULTS)/patch
# The used spare flops, whose clock arrival flat timing gives among the top's registers
LATENCY_REGISTERS = $(shell sed -n 's/^[^ ]* {\(spare_[0-9]*_sdfh_[0-9]*\)}$$/\1/p' $(ECO_WORK)/spares.txt 2>/dev/null)
ECO_LEFS = $(SC_LEF) $(MACRO_LEFS)
.PHONY: eco-source eco-synth eco-start

$(eval $(call stage_key,source,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/vectors/*/*) $(DESIGN_JSON) \
  scripts/eco_design.py,ECO_PATCH_DIR ECO_BENCH_DEFINES ECO_BENCH_RUNS))
$(ECO_DESIGN): $(RESULTS)/source.key
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(DESIGN_JSON) --source $(ECO_SOURCE) \
	  $(foreach define,$(ECO_BENCH_DEFINES),--bench-define $(define)) $(foreach run,$(ECO_BENCH_RUNS),--plusargs '$(run)') --out $@
eco-source: $(ECO_DESIGN)

eco-synth: eco-source
	$(MAKE) -f tools/tools.mk LEVEL=$(ECO_FROM_LEVEL) FLOW_BUILD=$(ECO_BUILD)/flow \
	  RTL_FILES_$(ECO_FROM_LEVEL)="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" synth

# Reach of each spare kind at the die's period
$(RESULTS)/reach.txt: scripts/spare_pitch.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_pitch.py --period-ps $(CORE_CLOCK_PERIOD) --reach > $@.new && mv $@.new $@

# The released layouts, rebuilt by their own level, must match the tapeout digest before the change.
ECO_START_CHECK = $(or $(PYTHON_EXE),$(PYTHON)) scripts/layout_digest.py --level $(ECO_FROM_LEVEL) --def $(ECO_FROM)/final.def \
  --gds $(ECO_FROM)/final.gds --check tapeout/$(ECO_FROM_LEVEL).digest
eco-start:
	$(ECO_START_CHECK)

# The stage: patch, pin moves, the changed nets routed with every other net held, splice, checks
ECO_VARS = ECO_PATCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT EXTRACTION_RULES FAST_LIB_FILES CORE_CLOCK_PORT
ECO_STEP_ENV = RESULTS_DIR=$(abspath $(RESULTS)) ECO_START_DEF=$(abspath $(ECO_WORK))/start.def ECO_EDITS=$(abspath $(ECO_WORK))/edits.tcl \
  ECO_ROUTE_NETS=$(abspath $(ECO_WORK))/route_nets.txt
$(eval $(call stage_key,metal,$(ECO_FROM)/final.def $(ECO_FROM)/final.gds $(ECO_FROM)/scan_chains.txt $(ECO_PATCH) $(RESULTS)/reach.txt \
  scripts/eco_patch.py scripts/eco_splice.py flow/eco_metal.tcl $(SDC_INPUTS) $(STAGE_REPORT) $(STAGE_INPUTS_$(DESIGN_NAME)),$(ECO_VARS)))
$(RESULTS)/final.def: $(RESULTS)/metal.key
	$(ECO_START_CHECK)
	rm -rf $(ECO_WORK) $(RESULTS)/final.*
	$(PYTHON) scripts/eco_patch.py --def $(ECO_FROM)/final.def --chains $(ECO_FROM)/scan_chains.txt --patch $(ECO_PATCH) \
	  --reach $(RESULTS)/reach.txt --lef $(ECO_LEFS) --clock-port $(CORE_CLOCK_PORT) --out $(ECO_WORK) $(call RUN_LOG,eco_patch)
	$(STAGE_ENV) $(ECO_STEP_ENV) ECO_STEP=edit $(LAYPNR) flow/eco_metal.tcl $(call RUN_LOG,eco_edit)
	$(STAGE_ENV) $(ECO_STEP_ENV) ECO_STEP=route $(LAYPNR) flow/eco_metal.tcl $(call RUN_LOG,eco_route)
	test ! -s $(RESULTS)/eco_route_drc.rpt
	$(PYTHON) scripts/eco_splice.py $(RESULTS)/eco_open.def $(RESULTS)/eco_routed_scratch.def $(ECO_WORK)/route_nets.txt \
	  $(RESULTS)/final_spliced.def $(call RUN_LOG,eco_splice)
	cp $(ECO_WORK)/scan_chains.txt $(RESULTS)/scan_chains.txt
	mv $(RESULTS)/final_spliced.def $(RESULTS)/final.def
	$(STAGE_ENV) $(ECO_STEP_ENV) ECO_STEP=final $(LAYPNR) flow/eco_metal.tcl $(call RUN_LOG,eco_final)
	grep -q "^antenna violations: 0$$" $(RESULTS)/eco_final.log
	$(STAGE_ENV) $(ECO_STEP_ENV) ECO_STEP=links ECO_LINKS=$(abspath $(ECO_WORK))/scan_links.txt \
	  MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_shift.sdc) $(LAYPNR) flow/eco_metal.tcl $(call RUN_LOG,eco_links)

# Each used spare's delay on sign-off's parasitics (ECO_DELAY_SPEF) and under its delay model, beside
# the model for its kind, load and routed length
.PHONY: eco-delays
eco-delays: $(RESULTS)/final.def
	test -s "$(ECO_DELAY_SPEF)"
	$(STAGE_ENV) $(ECO_STEP_ENV) ECO_STEP=delays ECO_SPARES=$(abspath $(ECO_WORK))/spares.txt ECO_DELAY_SPEF=$(ECO_DELAY_SPEF) \
	  TIMING_HOOK=$(TIMING_HOOK) MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_func.sdc) $(LAYPNR) flow/eco_metal.tcl \
	  $(call RUN_LOG,eco_delays)
	$(PYTHON) scripts/eco_gate_delays.py --report $(RESULTS)/eco_gate_delays.rpt --def $(RESULTS)/final.def \
	  | tee $(RESULTS)/eco_gate_delays.txt; test $${PIPESTATUS[0]} -eq 0
endif

# The metal-only ECO stage's refusals, on this level's placement: patches that add, remove, move
# or resize a placed cell, name a cell that is no spare, need a kind that no group within reach
# holds, or find no leaf and chain place for their flop. Each case names its refusal.
ECO_REFUSALS = $(sort $(wildcard tests/cases/eco/*.toml))
ECO_REFUSAL_DIR = $(RESULTS)/eco_refusals
.PHONY: eco-refusals
eco-refusals: $(RESULTS)/place.def
	rm -rf $(ECO_REFUSAL_DIR) && mkdir -p $(ECO_REFUSAL_DIR)
	$(PYTHON) scripts/spare_pitch.py --period-ps $(CORE_CLOCK_PERIOD) --reach > $(ECO_REFUSAL_DIR)/reach.txt
	test -n "$(ECO_REFUSALS)"
	@for case in $(ECO_REFUSALS); do \
	  name=$$(basename $$case .toml); expected=$$(sed -n 's/^# refused: //p' $$case); \
	  test -n "$$expected" || { echo "$$case names no refusal"; exit 1; }; \
	  if $(PYTHON) scripts/eco_patch.py --def $(RESULTS)/place.def --chains $(RESULTS)/scan_chains.txt --patch $$case \
	    --reach $(ECO_REFUSAL_DIR)/reach.txt --lef $(SC_LEF) $(MACRO_LEFS) --out $(ECO_REFUSAL_DIR)/$$name \
	    > $(ECO_REFUSAL_DIR)/$$name.log 2>&1; then echo "FAIL $$name: the stage took the patch"; exit 1; fi; \
	  grep -qF "eco_patch: REFUSED $$expected" $(ECO_REFUSAL_DIR)/$$name.log || \
	    { echo "FAIL $$name: refused for another reason"; cat $(ECO_REFUSAL_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: $$(grep REFUSED $(ECO_REFUSAL_DIR)/$$name.log)"; done

# Flat timing across the hierarchy, from the netlists and parasitics of both sign-off runs, each
# mode and corner in a session of its own, with each partition's own derates and held registers.
# Then every partition endpoint's worst setup and hold slack, alone and in each instance.
FLAT_PART_RUN ?= build/signoff/oce_part
FLAT_TOP_RUN ?= build/signoff/oce_top
FLAT_DIR ?= $(RESULTS)/flat
FLAT_CORNERS = slow fast
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SYNTH_MACRO_LIB_FILES)
FLAT_LIBS_slow = $(LIB_FILES) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(filter-out $(PARTITION_FAST_LIB),$(FAST_LIB_FILES)) $(FLAT_MACRO_LIBS)
FLAT_SPEF_slow = SS.spef
FLAT_SPEF_fast = FF.spef
PARTITION_MODES = func shift capture mbist
TIMING_HOOK = $(CURDIR)/tools/hooks/timing.tcl
# A register-to-register endpoint inside a partition may read at most this much worse in place, ps
ENDPOINT_LIMIT = 5
flat_env = FLAT_LIB_FILES="$(FLAT_LIBS_$(2))" FLAT_CORNER=$(2) TIMING_MODE=$(1) TIMING_HOOK=$(TIMING_HOOK) \
  MODE_SDC=$(abspath flow/sdc/$(DESIGN_NAME)_$(1).sdc) FLAT_REPORT=$(abspath $(3))/$(1)_$(2).rpt \
  FLAT_PART_NETLIST=$(FLAT_PART_RUN)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  FLAT_PART_SPEF=$(FLAT_PART_RUN)/parasitics/$(FLAT_SPEF_$(2)) FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(FLAT_SPEF_$(2)) \
  FLAT_OPEN_OUTPUTS=$(abspath flow/flat_open_outputs.txt) PARTITION_MODES="$(PARTITION_MODES)" \
  PARTITION_CELLS_SDC=$(abspath flow/sdc/oce_part_cells.tcl) CONTROL_REPORT=$(abspath $(3))/controls.txt CONTROL_CORNER=$(2) \
  CONTROL_BIST_CELLS="$(BIST_MODE_CARRIERS) $(foreach inst,$(PARTITION_INSTANCES),$(inst)/$(PARTITION_BIST_MODE_CARRIERS))"
alone_env = ALONE_LIB_FILES="$(FLAT_LIBS_$(2))" TIMING_HOOK=$(TIMING_HOOK) DESIGN_NAME=$(PARTITION_MASTER) \
  MODE_SDC=$(abspath flow/sdc/$(PARTITION_MASTER)_$(1).sdc) ALONE_REPORT=$(abspath $(FLAT_DIR))/alone_$(1)_$(2) \
  ALONE_NETLIST=$(FLAT_PART_RUN)/layout/final.v ALONE_SPEF=$(FLAT_PART_RUN)/parasitics/$(FLAT_SPEF_$(2)) TIMING_MODE=$(1) \
  CONTROL_REPORT=$(abspath $(FLAT_DIR))/alone_controls.txt CONTROL_CORNER=$(2) CONTROL_BIST_CELLS="$(PARTITION_BIST_MODE_CARRIERS)"
endpoint_compare = $(PYTHON) scripts/endpoint_compare.py --alone $(FLAT_DIR) --flat $(1) --instances $(PARTITION_INSTANCES) \
  --limit $(ENDPOINT_LIMIT)
.PHONY: flat-timing flat-compare-bad
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_env,$(mode),$(corner),$(FLAT_DIR)) \
	  $(if $(filter func,$(mode)),FLAT_LATENCY_REPORT=$(abspath $(FLAT_DIR))/latency_$(corner).rpt LATENCY_SKIP_PORTS="$(LATENCY_SKIP_PORTS)" \
	    $(if $(LATENCY_REGISTERS),LATENCY_REGISTERS="$(LATENCY_REGISTERS)")) \
	  $(LAYPNR) flow/flat_timing.tcl > $(FLAT_DIR)/$(mode)_$(corner).log 2>&1 &&)) true
	$(foreach mode,$(PARTITION_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call alone_env,$(mode),$(corner)) $(LAYPNR) flow/endpoint_slacks.tcl > $(FLAT_DIR)/alone_$(mode)_$(corner).log 2>&1 &&)) true
	$(PYTHON) scripts/flat_summary.py --dir $(FLAT_DIR) --modes $(TIMING_MODES) --corners $(FLAT_CORNERS)
	! $(PYTHON) scripts/flat_summary.py --dir $(FLAT_DIR) --modes $(TIMING_MODES) --corners $(FLAT_CORNERS) \
	  --pending /dev/null > $(FLAT_DIR)/summary_unlisted.txt
	grep -q "^tdo: worst setup .*, FAIL: not listed" $(FLAT_DIR)/summary_unlisted.txt
	@echo "the summary failed with tdo's row taken out of the pending list, as it must"
	@echo "test controls timed as data, in place and in the partition alone (slack in ps):"
	@sed 's/^/  in place  /' $(FLAT_DIR)/controls.txt
	@sed 's/^/  alone     /' $(FLAT_DIR)/alone_controls.txt
	$(PYTHON) scripts/clock_latency.py --dir $(FLAT_DIR) --corners $(FLAT_CORNERS) --bound $(CLOCK_LATENCY_BOUND)
	$(call endpoint_compare,$(FLAT_DIR)) --modes $(PARTITION_MODES) --corners $(FLAT_CORNERS) \
	  --listing $(FLAT_DIR)/port_endpoints.txt | tee $(FLAT_DIR)/endpoints.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# One path traced stage by stage, alone and in place, in the functional mode at the slow corner:
# with the delay model of the project's timing sessions, and with the router's own (TRACE_HOOK=)
TRACE_INSTANCE = u_part_xi
TRACE_FROM = g_lane[3].u_branch_stats.read_d4[14]$$_DFF_P_/CLK
TRACE_TO = g_lane[3].u_branch_stats.u_bank_ram.u_macro/wdata_in[33]
TRACE_HOOK = $(TIMING_HOOK)
# max for setup, min for hold
TRACE_DELAY = max
TRACE_DIR = $(FLAT_DIR)_trace$(if $(TRACE_HOOK),,_router_model)
.PHONY: trace-path
trace-path:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	$(call flat_env,func,slow,$(TRACE_DIR)) TIMING_HOOK=$(TRACE_HOOK) TRACE_FROM='$(TRACE_INSTANCE)/$(TRACE_FROM)' \
	  TRACE_TO='$(TRACE_INSTANCE)/$(TRACE_TO)' TRACE_DELAY=$(TRACE_DELAY) TRACE_REPORT=$(abspath $(TRACE_DIR))/flat.rpt \
	  $(LAYPNR) flow/flat_timing.tcl > $(TRACE_DIR)/flat.log 2>&1
	$(call alone_env,func,slow) ALONE_REPORT=$(abspath $(TRACE_DIR))/alone TIMING_HOOK=$(TRACE_HOOK) \
	  TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' TRACE_DELAY=$(TRACE_DELAY) TRACE_REPORT=$(abspath $(TRACE_DIR))/alone.rpt \
	  $(LAYPNR) flow/endpoint_slacks.tcl > $(TRACE_DIR)/alone.log 2>&1
	@grep -H "slack" $(TRACE_DIR)/flat.rpt $(TRACE_DIR)/alone.rpt

# The router's own estimate of inputs switching together on the statistics loop, beside the
# sign-off model's figure, from a flat session of each in func mode at the slow corner
LOOP_PATTERNS = u_bank_ram\.u_macro/wdata_in u_epoch_merge\.sum_total
SWITCHING_DIR = $(FLAT_DIR)_switching
.PHONY: switching-estimate
switching-estimate:
	rm -rf $(SWITCHING_DIR)
	mkdir -p $(SWITCHING_DIR)/signoff_model $(SWITCHING_DIR)/router_model
	$(call flat_env,func,slow,$(SWITCHING_DIR)/signoff_model) $(LAYPNR) flow/flat_timing.tcl > $(SWITCHING_DIR)/signoff_model/func_slow.log 2>&1
	$(call flat_env,func,slow,$(SWITCHING_DIR)/router_model) TIMING_HOOK= $(LAYPNR) flow/flat_timing.tcl \
	  > $(SWITCHING_DIR)/router_model/func_slow.log 2>&1
	$(PYTHON) scripts/loop_paths.py --signoff-model $(SWITCHING_DIR)/signoff_model/func_slow.rpt.setup_endpoints \
	  --router-model $(SWITCHING_DIR)/router_model/func_slow.rpt.setup_endpoints $(foreach pattern,$(LOOP_PATTERNS),--pattern '$(pattern)') \
	  | tee $(SWITCHING_DIR)/loop_paths.txt; test $${PIPESTATUS[0]} -eq 0

# Both checks must fail on a flat run with one instance's parasitics left out: the run itself on
# the drivers without parasitics, and the comparison on that instance's endpoints.
FLAT_BAD_DIR = $(FLAT_DIR)_bad
FLAT_BAD_INSTANCE = $(lastword $(PARTITION_INSTANCES))
flat-compare-bad:
	test -s $(FLAT_DIR)/alone_func_slow.setup_endpoints
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)
	! $(call flat_env,func,slow,$(FLAT_BAD_DIR)) FLAT_SKIP_SPEF=$(FLAT_BAD_INSTANCE) \
	  $(LAYPNR) flow/flat_timing.tcl > $(FLAT_BAD_DIR)/func_slow.log 2>&1
	grep -q "drivers have no parasitics" $(FLAT_BAD_DIR)/func_slow.log
	grep -q "^FAULT $(FLAT_BAD_INSTANCE)/" $(FLAT_BAD_DIR)/func_slow.rpt.parasitics
	! grep -q "^FAULT \($(subst $(eval) ,\|,$(filter-out $(FLAT_BAD_INSTANCE),$(PARTITION_INSTANCES)))\)/" $(FLAT_BAD_DIR)/func_slow.rpt.parasitics
	! $(call endpoint_compare,$(FLAT_BAD_DIR)) --modes func --corners slow > $(FLAT_BAD_DIR)/endpoints.txt
	grep -q "^FAIL $(FLAT_BAD_INSTANCE) " $(FLAT_BAD_DIR)/endpoints.txt
	! grep -q "^FAIL \($(subst $(eval) ,\|,$(filter-out $(FLAT_BAD_INSTANCE),$(PARTITION_INSTANCES)))\) " $(FLAT_BAD_DIR)/endpoints.txt
	@echo "flat timing and the endpoint comparison failed on $(FLAT_BAD_INSTANCE) without its parasitics, as they must:"
	@head -n 3 $(FLAT_BAD_DIR)/func_slow.rpt.parasitics
	@grep "^FAIL" $(FLAT_BAD_DIR)/endpoints.txt | head -n 5

endif
