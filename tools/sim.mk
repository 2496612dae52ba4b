# Poppy command lines of the project's own simulation checks: the four-state
# reset check (tests/xprop) and the MBIST run through the TAP (tests/mbist),
# on the RTL and on netlists, the unit benches of the MBIST controller and of
# the TAP (tests/unit), and the top bench in four states, whose forced
# deadline miss also runs in Verilator. Included by the project Makefile, run
# from the checkout's root.

PYTHON ?= python3
SIM_BUILD ?= build/simchecks
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM = poppy sim --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists: the top with its partitions as black boxes, and the partition
TOP_NETLIST ?= build/flow/oce_top/synth.v
PART_NETLIST ?= build/flow/oce_part/synth.v

# -D options of a design file: the design's defines, which reach the RTL and the bench, then the
# bench's own. A design file without bench defines gives none, and the benches then do not compile.
design_defines = $(shell $(PYTHON) -c 'import json; import sys; design = json.load(open(sys.argv[1])); \
  print(" ".join("-D" + name + "=" + str(defines[name]) for defines in [design.get("defines") or {}] + [design["bench"]["defines"]] for name in defines))' $(1))

# Sources, defines and clk period of the die under test
SIM_DESIGN ?= designs/oce_top.json
SIM_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_DEFINES := $(call design_defines,$(SIM_DESIGN))
SIM_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
SIM_RTL_CELLS := $(sort $(wildcard tb/cells/*.sv))
XPROP_BENCH = tests/xprop/oce_xprop_traffic.sv tests/xprop/oce_xprop_tb.sv
XPROP_LIST ?= tests/xprop/control_outputs.txt
MBIST_BENCH = tests/mbist/oce_mbist_tb.sv

# Kit cell models for netlists. The kit models only its RVT cells, so the
# LVT and SLVT names are served by renamed run-time copies; the kit's dff.v
# is left out because it repeats the DFFHQN cells of the SEQ file.
KIT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
SIM_CELL_DIR = $(SIM_BUILD)/cells

$(SIM_CELL_DIR)/.copied:
	@mkdir -p $(@D)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the kit's cell models cannot be found"; exit 1; }
	@for group in $(KIT_CELL_GROUPS); do \
	  source=$$(ls $(KIT_CELL_DIR)/asap7sc7p5t_$${group}_RVT_*.v 2>/dev/null); \
	  test -f "$$source" || { echo "no $$group cell model in $(KIT_CELL_DIR)"; exit 1; }; \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(@D)/$${group}_$$vt.v; \
	  done; \
	done
	@test -f $(KIT_CELL_DIR)/empty.v || { echo "no empty.v in $(KIT_CELL_DIR)"; exit 1; }
	@for vt in R L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_DIR)/empty.v > $(@D)/empty_$$vt.v; done
	@touch $@

sim_cell_files = $(foreach group,$(KIT_CELL_GROUPS) empty,$(foreach vt,R L SL,$(SIM_CELL_DIR)/$(group)_$(vt).v))

# Netlists must exist; a missing one is a failed check, not a skipped one
.PHONY: sim-netlists
sim-netlists:
	@for netlist in $(TOP_NETLIST) $(PART_NETLIST); do \
	  test -s $$netlist || { echo "FAIL: no netlist at $$netlist (run synthesis first)"; exit 1; }; \
	done

# One run: $(1) file list, $(2) top, $(3) options and plusargs, $(4) log.
# It passes only with exit status 0 and BENCH PASS as the log's last line;
# a failed run is listed in the shell variable misses.
sim_run = $(SIM) -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(4))" = "BENCH PASS" ]; then echo "pass  $(4)"; \
  else echo "FAIL  $(4) (exit $$status)"; grep -E "MISS|ERROR|FAIL" $(4) | head -n 10; misses="$$misses $(4)"; fi

# A run that must fail on a bad input, with a line matching $(5) in its log
sim_run_bad = $(SIM) -f $(1) --top $(2) $(3) > $(4) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q "BENCH FAIL" $(4) && grep -qE "$(5)" $(4); then \
    echo "failed as it must  $(4) (exit $$status)"; grep -E "$(5)" $(4) | head -n 4; \
  else echo "FAIL  $(4): the bad input was not caught (exit $$status)"; misses="$$misses $(4)"; fi

sim_verdict = if [ -n "$$misses" ]; then echo "misses:$$misses"; exit 1; fi; echo "all runs passed"

# File lists
define sim_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# Four-state reset check
XPROP_BUILD = $(SIM_BUILD)/xprop
XPROP_CASES = together parked

.PHONY: xprop xprop-netlist xprop-fail-demo
$(XPROP_BUILD)/oce_xprop_checks.svh: $(XPROP_LIST) tests/xprop/control_checks.py
	@mkdir -p $(@D)
	$(PYTHON) tests/xprop/control_checks.py $(XPROP_LIST) $@

xprop: $(XPROP_BUILD)/oce_xprop_checks.svh
	$(call sim_file_list,$(XPROP_BUILD)/rtl/files.f,$(XPROP_BENCH) $(SIM_RTL_FILES) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) -I $(XPROP_BUILD) $(SIM_DEFINES))
	@misses=""; \
	$(foreach case,$(XPROP_CASES),$(call sim_run,$(XPROP_BUILD)/rtl/files.f,oce_xprop_tb,+case=$(case),$(XPROP_BUILD)/rtl/$(case).log);) \
	$(sim_verdict)

xprop-netlist: $(XPROP_BUILD)/oce_xprop_checks.svh $(SIM_CELL_DIR)/.copied sim-netlists
	$(call sim_file_list,$(XPROP_BUILD)/netlist/files.f,$(XPROP_BENCH) $(TOP_NETLIST) $(PART_NETLIST) $(SIM_MACRO_MODELS) $(sim_cell_files) -I $(XPROP_BUILD) $(SIM_DEFINES))
	@misses=""; \
	$(foreach case,$(XPROP_CASES),$(call sim_run,$(XPROP_BUILD)/netlist/files.f,oce_xprop_tb,-nospecify +case=$(case),$(XPROP_BUILD)/netlist/$(case).log);) \
	$(sim_verdict)

# The check on a bad input: a copy of the RTL whose epoch merge has lost the
# reset of ref_pair must fail with ref_pair unknown after rst_n.
XPROP_DEMO = $(XPROP_BUILD)/demo
XPROP_DEMO_FILE = rtl/oce_epoch_merge.sv

xprop-fail-demo: $(XPROP_BUILD)/oce_xprop_checks.svh
	@mkdir -p $(XPROP_DEMO)/rtl
	@sed "/^      ref_pair <= '0;$$/d" $(XPROP_DEMO_FILE) > $(XPROP_DEMO)/$(XPROP_DEMO_FILE)
	@removed=$$(diff $(XPROP_DEMO_FILE) $(XPROP_DEMO)/$(XPROP_DEMO_FILE) | grep -c '^<'); \
	  test $$removed -eq 1 || { echo "FAIL: the demonstration edit removed $$removed lines of $(XPROP_DEMO_FILE), not one"; exit 1; }
	@echo "bad input: $(XPROP_DEMO)/$(XPROP_DEMO_FILE), the line \"ref_pair <= '0;\" removed from the reset branch"
	$(call sim_file_list,$(XPROP_DEMO)/files.f,$(XPROP_BENCH) $(patsubst $(XPROP_DEMO_FILE),$(XPROP_DEMO)/$(XPROP_DEMO_FILE),$(SIM_RTL_FILES)) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) -I $(XPROP_BUILD) $(SIM_DEFINES))
	@misses=""; \
	$(call sim_run_bad,$(XPROP_DEMO)/files.f,oce_xprop_tb,+case=together,$(XPROP_DEMO)/together.log,MISS .*ref_pair unknown after rst_n); \
	$(sim_verdict)

# The netlist check on a bad input: a copy of the top netlist whose reg_ack
# flop takes its own output as D, so that no reset can reach it. The RTL run
# cannot show this case, because the simulator takes the default branch of
# the front end's state case while the state is unknown, and that branch
# clears reg_ack before the reset arrives.
XPROP_NETLIST_DEMO = $(XPROP_BUILD)/netlist_demo
XPROP_NETLIST_DEMO_FLOP = u_reg_port\.u_front\.reg_ack\$$

.PHONY: xprop-netlist-fail-demo
xprop-netlist-fail-demo: $(XPROP_BUILD)/oce_xprop_checks.svh $(SIM_CELL_DIR)/.copied sim-netlists
	@mkdir -p $(XPROP_NETLIST_DEMO)
	@net=$$(sed -n '/$(XPROP_NETLIST_DEMO_FLOP)/,/);/ s/.*\.QN(\([^)]*\)).*/\1/p' $(TOP_NETLIST)); \
	  test -n "$$net" || { echo "FAIL: no reg_ack flop with a QN pin in $(TOP_NETLIST)"; exit 1; }; \
	  sed '/$(XPROP_NETLIST_DEMO_FLOP)/,/);/ s/\.D([^)]*)/.D('"$$net"')/' $(TOP_NETLIST) > $(XPROP_NETLIST_DEMO)/synth.v; \
	  changed=$$(diff $(TOP_NETLIST) $(XPROP_NETLIST_DEMO)/synth.v | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of $(TOP_NETLIST), not one"; exit 1; }; \
	  echo "bad input: $(XPROP_NETLIST_DEMO)/synth.v, the reg_ack flop's D tied to its own output $$net"
	$(call sim_file_list,$(XPROP_NETLIST_DEMO)/files.f,$(XPROP_BENCH) $(XPROP_NETLIST_DEMO)/synth.v $(PART_NETLIST) $(SIM_MACRO_MODELS) $(sim_cell_files) -I $(XPROP_BUILD) $(SIM_DEFINES))
	@misses=""; \
	$(call sim_run_bad,$(XPROP_NETLIST_DEMO)/files.f,oce_xprop_tb,-nospecify +case=together,$(XPROP_NETLIST_DEMO)/together.log,MISS .*reg_ack unknown after reg_rst_n); \
	$(sim_verdict)

# MBIST through the TAP: a clean run, then one stuck bit in each macro in
# turn (instance path suffix, address, bit, value)
MBIST_BUILD = $(SIM_BUILD)/mbist
MBIST_FAULTS = \
  u_part_xi.u_history.u_history_ram.u_macro:17:5:1 \
  u_part_xi.g_lane[0].u_branch_stats.u_bank_ram.u_macro:0:0:1 \
  u_part_xi.g_lane[1].u_branch_stats.u_bank_ram.u_macro:63:63:0 \
  u_part_xi.g_lane[2].u_branch_stats.u_bank_ram.u_macro:31:32:1 \
  u_part_xi.g_lane[3].u_branch_stats.u_bank_ram.u_macro:32:31:0 \
  u_part_xq.u_history.u_history_ram.u_macro:1:7:0 \
  u_part_xq.g_lane[0].u_branch_stats.u_bank_ram.u_macro:9:13:1 \
  u_part_xq.g_lane[1].u_branch_stats.u_bank_ram.u_macro:42:17:1 \
  u_part_xq.g_lane[2].u_branch_stats.u_bank_ram.u_macro:50:2:0 \
  u_part_xq.g_lane[3].u_branch_stats.u_bank_ram.u_macro:62:60:1 \
  u_part_yi.u_history.u_history_ram.u_macro:44:44:0 \
  u_part_yi.g_lane[0].u_branch_stats.u_bank_ram.u_macro:5:6:1 \
  u_part_yi.g_lane[1].u_branch_stats.u_bank_ram.u_macro:27:40:0 \
  u_part_yi.g_lane[2].u_branch_stats.u_bank_ram.u_macro:38:9:1 \
  u_part_yi.g_lane[3].u_branch_stats.u_bank_ram.u_macro:11:55:0 \
  u_part_yq.u_history.u_history_ram.u_macro:58:1:1 \
  u_part_yq.g_lane[0].u_branch_stats.u_bank_ram.u_macro:20:20:0 \
  u_part_yq.g_lane[1].u_branch_stats.u_bank_ram.u_macro:33:3:1 \
  u_part_yq.g_lane[2].u_branch_stats.u_bank_ram.u_macro:47:47:0 \
  u_part_yq.g_lane[3].u_branch_stats.u_bank_ram.u_macro:63:0:0 \
  u_ref_store.u_ram.u_macro:230:63:1 \
  u_tap_history.u_ram.u_macro:200:31:0

MBIST_PERIOD = +period_ns=$(SIM_PERIOD_NS)

mbist_runs = $(call sim_run,$(1),oce_mbist_tb,$(2) $(MBIST_PERIOD),$(3)/clean.log); \
  index=0; for fault in $(MBIST_FAULTS); do \
    $(call sim_run,$(1),oce_mbist_tb,$(2) $(MBIST_PERIOD) "+oce_fault=$$fault",$(3)/fault_$$index.log); \
    index=$$((index + 1)); \
  done

.PHONY: mbist mbist-netlist mbist-fail-demo
mbist:
	$(call sim_file_list,$(MBIST_BUILD)/rtl/files.f,$(MBIST_BENCH) $(SIM_RTL_FILES) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(SIM_DEFINES))
	@misses=""; \
	$(call mbist_runs,$(MBIST_BUILD)/rtl/files.f,,$(MBIST_BUILD)/rtl); \
	$(sim_verdict)

mbist-netlist: $(SIM_CELL_DIR)/.copied sim-netlists
	$(call sim_file_list,$(MBIST_BUILD)/netlist/files.f,$(MBIST_BENCH) $(TOP_NETLIST) $(PART_NETLIST) $(SIM_MACRO_MODELS) $(sim_cell_files) $(SIM_DEFINES))
	@misses=""; \
	$(call mbist_runs,$(MBIST_BUILD)/netlist/files.f,-nospecify,$(MBIST_BUILD)/netlist); \
	$(sim_verdict)

# The check on bad inputs: a fault suffix that names all four history
# macros, a copy of the RTL whose collars never raise their fail flag, and a
# copy whose TAP reads IDCODE version 0
MBIST_DEMO = $(MBIST_BUILD)/demo
MBIST_DEMO_FILE = rtl/oce_bist_collar.sv
MBIST_DEMO_TAP = rtl/oce_tap.sv

mbist-fail-demo:
	@mkdir -p $(MBIST_DEMO)/rtl
	@sed "s/^      fail <= 1'b1;$$/      fail <= 1'b0;/" $(MBIST_DEMO_FILE) > $(MBIST_DEMO)/$(MBIST_DEMO_FILE)
	@changed=$$(diff $(MBIST_DEMO_FILE) $(MBIST_DEMO)/$(MBIST_DEMO_FILE) | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of $(MBIST_DEMO_FILE), not one"; exit 1; }
	@sed "s/^  localparam logic \[3:0\] REVISION = 4'd3;$$/  localparam logic [3:0] REVISION = 4'd0;/" $(MBIST_DEMO_TAP) > $(MBIST_DEMO)/$(MBIST_DEMO_TAP)
	@changed=$$(diff $(MBIST_DEMO_TAP) $(MBIST_DEMO)/$(MBIST_DEMO_TAP) | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of $(MBIST_DEMO_TAP), not one"; exit 1; }
	$(call sim_file_list,$(MBIST_BUILD)/rtl/files.f,$(MBIST_BENCH) $(SIM_RTL_FILES) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(SIM_DEFINES))
	$(call sim_file_list,$(MBIST_DEMO)/files.f,$(MBIST_BENCH) $(patsubst $(MBIST_DEMO_FILE),$(MBIST_DEMO)/$(MBIST_DEMO_FILE),$(SIM_RTL_FILES)) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(SIM_DEFINES))
	$(call sim_file_list,$(MBIST_DEMO)/revision.f,$(MBIST_BENCH) $(patsubst $(MBIST_DEMO_TAP),$(MBIST_DEMO)/$(MBIST_DEMO_TAP),$(SIM_RTL_FILES)) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(SIM_DEFINES))
	@echo "bad input 1: +oce_fault=u_history.u_history_ram.u_macro:3:1:1, a suffix of all four history macros"
	@echo "bad input 2: +oce_fault=u_part_x*.u_history.u_history_ram.u_macro:3:1:1, a pattern of two history macros"
	@echo "bad input 3: $(MBIST_DEMO)/$(MBIST_DEMO_FILE), the collar's \"fail <= 1'b1;\" made \"fail <= 1'b0;\""
	@echo "bad input 4: $(MBIST_DEMO)/$(MBIST_DEMO_TAP), the revision made 0"
	@misses=""; \
	$(call sim_run_bad,$(MBIST_BUILD)/rtl/files.f,oce_mbist_tb,$(MBIST_PERIOD) "+oce_fault=u_history.u_history_ram.u_macro:3:1:1",$(MBIST_DEMO)/ambiguous.log,names 4 macros); \
	$(call sim_run_bad,$(MBIST_BUILD)/rtl/files.f,oce_mbist_tb,$(MBIST_PERIOD) "+oce_fault=u_part_x*.u_history.u_history_ram.u_macro:3:1:1",$(MBIST_DEMO)/pattern.log,names 2 macros); \
	$(call sim_run_bad,$(MBIST_DEMO)/files.f,oce_mbist_tb,$(MBIST_PERIOD) "+oce_fault=u_ref_store.u_ram.u_macro:230:63:1",$(MBIST_DEMO)/collar.log,macro 20 passed with a fault); \
	$(call sim_run_bad,$(MBIST_DEMO)/revision.f,oce_mbist_tb,$(MBIST_PERIOD),$(MBIST_DEMO)/revision.log,IDCODE version 0. expected 3); \
	$(sim_verdict)

# MBIST aborts through the TAP on the RTL of both dies, each built with its design file's
# defines and run at its clk period. Each means of clearing bist_mode (trst_n with tck running,
# trst_n with tck parked, five tck cycles with tms high, a write of 00) cuts a run short a few
# cycles either side of each turn of the March sequence, and then so that the last read in flight
# at the banks meets a read of the epoch merge (a merge-read window). Every abort must read fail 0
# with no failing address and abort 1 on the fault-free macros.
MBIST_ABORT_BUILD ?= build/mbist_abort
MBIST_ABORT_MEANS = trst_running trst_parked tms write
MBIST_ABORT_OPTIONS = -DOCE_MBIST_WATCH
CHECK_DESIGNS = designs/oce_top.json designs/oce_top_1200.json

design_name = $(basename $(notdir $(1)))
design_field = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(1)")); print($(2))')
design_files = $(call design_field,$(1)," ".join(design["files"]))
design_period = $(call design_field,$(1),design["clocks"][0]["period_ns"])

# $(1) bench, $(2) design file, $(3) build folder
define check_file_list
	$(call sim_file_list,$(3)/$(call design_name,$(2))/files.f,$(1) $(call design_files,$(2)) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(call design_defines,$(2)))

endef

.PHONY: mbist-abort
mbist-abort:
	$(foreach design,$(CHECK_DESIGNS),$(call check_file_list,$(MBIST_BENCH),$(design),$(MBIST_ABORT_BUILD)))
	@misses=""; \
	$(foreach design,$(CHECK_DESIGNS),$(foreach means,$(MBIST_ABORT_MEANS),\
	  $(call sim_run,$(MBIST_ABORT_BUILD)/$(call design_name,$(design))/files.f,oce_mbist_tb,$(MBIST_ABORT_OPTIONS) +period_ns=$(call design_period,$(design)) +abort=$(means),$(MBIST_ABORT_BUILD)/$(call design_name,$(design))/$(means).log); \
	  grep -hE "^(merge-read )?aborts by" $(MBIST_ABORT_BUILD)/$(call design_name,$(design))/$(means).log;)) \
	$(sim_verdict)

# The abort check on a bad input: a copy of the RTL whose collars compare a read that bist_mode
# no longer gave them, run with the write of 00 on the 1.06 GHz die. Aborts at the turns must
# then read fail 1, and so must all 16 banks at a merge-read window whose functional word differs
# from the background.
MBIST_ABORT_DEMO = $(MBIST_ABORT_BUILD)/demo
MBIST_ABORT_DEMO_FILE = rtl/oce_bist_collar.sv
MBIST_ABORT_DEMO_DESIGN = designs/oce_top.json

.PHONY: mbist-abort-fail-demo
mbist-abort-fail-demo:
	@mkdir -p $(MBIST_ABORT_DEMO)/rtl
	@sed "s/^      check <= macro_read && bist_mode;$$/      check <= macro_read;/" $(MBIST_ABORT_DEMO_FILE) > $(MBIST_ABORT_DEMO)/$(MBIST_ABORT_DEMO_FILE)
	@changed=$$(diff $(MBIST_ABORT_DEMO_FILE) $(MBIST_ABORT_DEMO)/$(MBIST_ABORT_DEMO_FILE) | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of $(MBIST_ABORT_DEMO_FILE), not one"; exit 1; }
	@echo "bad input: $(MBIST_ABORT_DEMO)/$(MBIST_ABORT_DEMO_FILE), the collar's read check without bist_mode"
	$(call sim_file_list,$(MBIST_ABORT_DEMO)/files.f,$(MBIST_BENCH) $(patsubst $(MBIST_ABORT_DEMO_FILE),$(MBIST_ABORT_DEMO)/$(MBIST_ABORT_DEMO_FILE),$(call design_files,$(MBIST_ABORT_DEMO_DESIGN))) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(call design_defines,$(MBIST_ABORT_DEMO_DESIGN)))
	@misses=""; \
	$(call sim_run_bad,$(MBIST_ABORT_DEMO)/files.f,oce_mbist_tb,$(MBIST_ABORT_OPTIONS) +period_ns=$(call design_period,$(MBIST_ABORT_DEMO_DESIGN)) +abort=write,$(MBIST_ABORT_DEMO)/write.log,merge-read window [0-9]+: 16 of 16 banks fail at address); \
	grep -qE "abort by write [0-9]+ edges after the update .*STATUS 00000600" $(MBIST_ABORT_DEMO)/write.log \
	  || { echo "FAIL  $(MBIST_ABORT_DEMO)/write.log: no abort at a turn read a fail"; misses="$$misses $(MBIST_ABORT_DEMO)/write.log"; }; \
	grep -hE "merge-read window [0-9]+: edge .* on 16 of 16 banks" $(MBIST_ABORT_DEMO)/write.log | head -n 2; \
	grep -hE "^(merge-read )?aborts by" $(MBIST_ABORT_DEMO)/write.log; \
	$(sim_verdict)

# Unit benches of the MBIST controller on the RTL: the BIST_CTRL crossing
# with the start rule, and the March C- sequence with the collars. Each is
# linted before it runs.
UNIT_BUILD ?= $(SIM_BUILD)/unit
UNIT_RTL = rtl/oce_sync.sv rtl/oce_bist_collar.sv rtl/oce_mbist.sv rtl/oce_ram_64x64_1r1w.sv rtl/oce_ram_256x64_1p.sv
BIST_START_BUILD = $(UNIT_BUILD)/bist_start
BIST_START_BENCH = tests/unit/oce_bist_start_tb.sv
MBIST_UNIT_BUILD = $(UNIT_BUILD)/mbist
MBIST_UNIT_BENCH = tests/unit/oce_mbist_tb.sv

# Planted faults of the controller bench: macro (0 the 64x64, 1 the 256x64),
# the wrapper's instance, address, bit and value. The addresses keep clear of
# those that the bench itself writes.
MBIST_UNIT_FAULTS = 0:u_ram_64:37:11:1 1:u_ram_256:143:50:0

# $(1) bench file, $(2) its top, $(3) folder
define unit_lint
	$(call sim_file_list,$(3)/files.f,$(1) $(UNIT_RTL) $(SIM_MACRO_MODELS))
	@verilator --lint-only --timing -Wall --top-module $(2) -f $(3)/files.f > $(3)/lint.log 2>&1 \
	  || { cat $(3)/lint.log; echo "FAIL: lint of $(1) on the RTL"; exit 1; }
endef

.PHONY: bist-start-unit mbist-unit
bist-start-unit:
	$(call unit_lint,$(BIST_START_BENCH),oce_bist_start_tb,$(BIST_START_BUILD))
	@misses=""; \
	$(call sim_run,$(BIST_START_BUILD)/files.f,oce_bist_start_tb,,$(BIST_START_BUILD)/bench.log); \
	grep -E "^SUMMARY" $(BIST_START_BUILD)/bench.log; \
	$(sim_verdict)

mbist-unit:
	$(call unit_lint,$(MBIST_UNIT_BENCH),oce_mbist_tb,$(MBIST_UNIT_BUILD))
	@misses=""; \
	$(call sim_run,$(MBIST_UNIT_BUILD)/files.f,oce_mbist_tb,,$(MBIST_UNIT_BUILD)/clean.log); \
	for fault in $(MBIST_UNIT_FAULTS); do \
	  IFS=:; set -- $$fault; IFS=" "; \
	  $(call sim_run,$(MBIST_UNIT_BUILD)/files.f,oce_mbist_tb,+fail_macro=$$1 +fail_addr=$$3 +oce_fault=$$2.u_macro:$$3:$$4:$$5,$(MBIST_UNIT_BUILD)/fault_$$1.log); \
	done; \
	$(sim_verdict)

# Unit bench of the TAP on the RTL of both dies, each built with its design file's defines, so
# that the grade's revision cells and its expected IDCODE come in together
TAP_UNIT_BUILD = $(UNIT_BUILD)/tap
TAP_UNIT_BENCH = tests/unit/oce_tap_tb.sv
TAP_UNIT_RTL = rtl/oce_sync.sv rtl/oce_clock_mux.sv rtl/oce_revision_cell.sv rtl/oce_tap_controller.sv rtl/oce_tap.sv
TAP_UNIT_DESIGNS = designs/oce_top.json designs/oce_top_1200.json

define tap_unit_die
	$(call sim_file_list,$(TAP_UNIT_BUILD)/$(basename $(notdir $(1)))/files.f,$(TAP_UNIT_BENCH) $(TAP_UNIT_RTL) $(SIM_RTL_CELLS) $(call design_defines,$(1)))
	@verilator --lint-only --timing -Wall --top-module oce_tap_tb -f $(TAP_UNIT_BUILD)/$(basename $(notdir $(1)))/files.f \
	  > $(TAP_UNIT_BUILD)/$(basename $(notdir $(1)))/lint.log 2>&1 \
	  || { cat $(TAP_UNIT_BUILD)/$(basename $(notdir $(1)))/lint.log; echo "FAIL: lint of $(TAP_UNIT_BENCH) with the defines of $(1)"; exit 1; }

endef

.PHONY: tap-unit
tap-unit:
	$(foreach design,$(TAP_UNIT_DESIGNS),$(call tap_unit_die,$(design)))
	@misses=""; \
	$(foreach design,$(TAP_UNIT_DESIGNS),$(call sim_run,$(TAP_UNIT_BUILD)/$(basename $(notdir $(design)))/files.f,oce_tap_tb,,$(TAP_UNIT_BUILD)/$(basename $(notdir $(design)))/bench.log); \
	  echo "  built with $$(grep -E '^-D' $(TAP_UNIT_BUILD)/$(basename $(notdir $(design)))/files.f | tr '\n' ' ')";) \
	$(sim_verdict)

# The TAP unit bench on a bad input: a copy of the TAP whose reset_hold clears at the first tck
# edge after trst_n, together with TEST_CTRL and BIST_CTRL, on the defines of the 1.06 GHz die
TAP_UNIT_DEMO = $(TAP_UNIT_BUILD)/demo
TAP_UNIT_DEMO_FILE = rtl/oce_tap.sv
TAP_UNIT_DEMO_MESSAGE = reset_hold cleared at a tck edge with TEST_CTRL 1

.PHONY: tap-unit-fail-demo
tap-unit-fail-demo:
	@mkdir -p $(TAP_UNIT_DEMO)/rtl
	@sed -e "s/^      reset_hold <= reset_first;$$/      reset_hold <= 1'b0;/" \
	  -e "s/^  assign reset = !trst_synced_n || reset_first;$$/  assign reset = !trst_synced_n || reset_hold;/" \
	  $(TAP_UNIT_DEMO_FILE) > $(TAP_UNIT_DEMO)/$(TAP_UNIT_DEMO_FILE)
	@changed=$$(diff $(TAP_UNIT_DEMO_FILE) $(TAP_UNIT_DEMO)/$(TAP_UNIT_DEMO_FILE) | grep -c '^<'); \
	  test $$changed -eq 2 || { echo "FAIL: the demonstration edit changed $$changed lines of $(TAP_UNIT_DEMO_FILE), not two"; exit 1; }
	@echo "bad input: $(TAP_UNIT_DEMO)/$(TAP_UNIT_DEMO_FILE), reset_hold cleared at the first tck edge and the TAP reset by it"
	$(call sim_file_list,$(TAP_UNIT_DEMO)/files.f,$(TAP_UNIT_BENCH) $(patsubst $(TAP_UNIT_DEMO_FILE),$(TAP_UNIT_DEMO)/$(TAP_UNIT_DEMO_FILE),$(TAP_UNIT_RTL)) $(SIM_RTL_CELLS) $(call design_defines,designs/oce_top.json))
	@misses=""; \
	$(call sim_run_bad,$(TAP_UNIT_DEMO)/files.f,oce_tap_tb,,$(TAP_UNIT_DEMO)/bench.log,$(TAP_UNIT_DEMO_MESSAGE)); \
	$(sim_verdict)

# Top bench of designs/oce_top.json on the RTL, run by run as the sign-off
# runs it: from the checkout's root, with the design's and the bench's defines
# and the first clock's period last
BENCH_DESIGN = designs/oce_top.json
BENCH_FOUR_STATE = build/bench_four_state
BENCH_DEMO = build/bench_demo
bench_field = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_TOP = $(call bench_field,design["bench"]["top"])
BENCH_TIMESCALE = $(call bench_field,design["bench"]["timescale"])
BENCH_PERIOD_NS = $(call bench_field,design["clocks"][0]["period_ns"])
BENCH_SOURCES = $(call bench_field," ".join(design["bench"]["files"] + ["-I" + folder for folder in design["bench"]["inc"]]))
BENCH_RTL_FILES = $(call bench_field," ".join(design["files"]))
BENCH_DEFINES = $(call design_defines,$(BENCH_DESIGN))
BENCH_FILES = $(BENCH_SOURCES) $(BENCH_RTL_FILES) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(BENCH_DEFINES)

# Bench settings must all be read
define bench_settings
	@test -n "$(BENCH_TOP)" && test -n "$(BENCH_TIMESCALE)" && test -n "$(BENCH_PERIOD_NS)" && test -n "$(BENCH_SOURCES)" \
	  && test -n "$(BENCH_RTL_FILES)" && test -n "$(BENCH_DEFINES)" \
	  || { echo "FAIL: cannot read the bench's top, timescale, files, defines or clock period from $(BENCH_DESIGN)"; exit 1; }
	@echo "bench of $(BENCH_DESIGN): clk $(BENCH_PERIOD_NS) ns, $(BENCH_DEFINES)"
endef

.PHONY: bench-four-state bench-deadline-demo
bench-four-state:
	$(bench_settings)
	$(call sim_file_list,$(BENCH_FOUR_STATE)/files.f,$(BENCH_FILES))
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_FOUR_STATE)/plusargs.txt
	@test -s $(BENCH_FOUR_STATE)/plusargs.txt || { echo "FAIL: no bench runs in $(BENCH_DESIGN)"; exit 1; }
	@misses=""; runs=0; \
	while read -r plusargs <&3; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(call sim_run,$(BENCH_FOUR_STATE)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS),$(BENCH_FOUR_STATE)/$$name.log); \
	done 3< $(BENCH_FOUR_STATE)/plusargs.txt; \
	echo "$$runs runs of $(BENCH_DESIGN)"; \
	$(sim_verdict)

# The bench on a bad input: tests/bench/oce_deadline_tb.sv wraps it and holds the fit sequence
# past one deadline, and the run must fail on the deadline assertion alone, in Poppy and in
# Verilator. Verilator stops at the first $error unless its error limit is raised, so it runs
# twice: once as the sign-off runs it, where the $error ends the run, and once with the limit
# raised, where the bench reaches its verdict.
BENCH_DEMO_TOP = oce_deadline_tb
BENCH_DEMO_FILES = tests/bench/oce_deadline_tb.sv $(BENCH_FILES)
BENCH_DEMO_RUN = +test=workload
BENCH_DEMO_MESSAGE = fit deadline missed: the fit sequence of epoch [0-9]+ is still running
BENCH_DEMO_BINARY = $(BENCH_DEMO)/verilator/$(BENCH_DEMO_TOP)

# The forced miss must have happened, and be the run's one error, counted from the design's
# assertions
bench_demo_count = if grep -q "^NOTE fit sequence held away from idle" $(1) && grep -q "^ERROR 1 failed assertions" $(1) \
    && grep -qE "^NOTE [0-9]+ checks, 1 errors" $(1); then \
    echo "  its one error is the failed assertion"; \
  else echo "FAIL  $(1): no forced miss, or the failed assertion is not the run's one error"; misses="$$misses $(1)"; fi

bench-deadline-demo:
	$(bench_settings)
	$(call sim_file_list,$(BENCH_DEMO)/files.f,$(BENCH_DEMO_FILES))
	@echo "bad input: $(BENCH_DEMO_RUN) with the fit sequence held away from idle over one deadline"
	@mkdir -p $(BENCH_DEMO)/verilator
	@verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --timescale $(BENCH_TIMESCALE) --top-module $(BENCH_DEMO_TOP) \
	  -Mdir $(BENCH_DEMO)/verilator -o $(BENCH_DEMO_TOP) -f $(BENCH_DEMO)/files.f > $(BENCH_DEMO)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DEMO)/verilator_build.log; echo "FAIL: Verilator did not build the bench"; exit 1; }
	@misses=""; \
	$(call sim_run_bad,$(BENCH_DEMO)/files.f,$(BENCH_DEMO_TOP),$(BENCH_DEMO_RUN) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DEMO)/four_state.log,$(BENCH_DEMO_MESSAGE)); \
	$(call bench_demo_count,$(BENCH_DEMO)/four_state.log); \
	log=$(BENCH_DEMO)/verilator_signoff.log; \
	$(BENCH_DEMO_BINARY) $(BENCH_DEMO_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "$(BENCH_DEMO_MESSAGE)" $$log && ! grep -q "BENCH PASS" $$log; then \
	  echo "failed as it must  $$log (exit $$status)"; grep -E "$(BENCH_DEMO_MESSAGE)" $$log | head -n 4; \
	else echo "FAIL  $$log: the forced miss was not caught (exit $$status)"; misses="$$misses $$log"; fi; \
	log=$(BENCH_DEMO)/verilator_verdict.log; \
	$(BENCH_DEMO_BINARY) $(BENCH_DEMO_RUN) +verilator+error+limit+100 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if grep -q "^BENCH FAIL" $$log && grep -qE "$(BENCH_DEMO_MESSAGE)" $$log && ! grep -q "BENCH PASS" $$log; then \
	  echo "failed as it must  $$log (exit $$status)"; grep -E "$(BENCH_DEMO_MESSAGE)" $$log | head -n 4; \
	else echo "FAIL  $$log: the forced miss was not caught (exit $$status)"; misses="$$misses $$log"; fi; \
	$(call bench_demo_count,$$log); \
	$(sim_verdict)

# The grade's top bench on a bad input: built with the base die's IDCODE version 3 in place of
# the 9 of its design file, its TAP run at the grade's period must fail, and on the IDCODE
# checks alone.
.PHONY: bench-idcode-wrong
BENCH_IDCODE = build/bench_idcode
BENCH_IDCODE_VERSION = 3
BENCH_IDCODE_RUN = +test=tap
BENCH_IDCODE_MESSAGE = IDCODE[^,]* 9[0-9a-f]{7}, expected 3[0-9a-f]{7}$$

bench-idcode-wrong: BENCH_DESIGN = designs/oce_top_1200.json
bench-idcode-wrong:
	$(bench_settings)
	$(call sim_file_list,$(BENCH_IDCODE)/files.f,$(filter-out -DOCE_IDCODE_VERSION=%,$(BENCH_FILES)) -DOCE_IDCODE_VERSION=$(BENCH_IDCODE_VERSION))
	@grep -qx -- "-DOCE_GRADE_1200=1" $(BENCH_IDCODE)/files.f || { echo "FAIL: $(BENCH_DESIGN) does not define OCE_GRADE_1200"; exit 1; }
	@echo "bad input: $(BENCH_DESIGN) built with OCE_IDCODE_VERSION=$(BENCH_IDCODE_VERSION), run $(BENCH_IDCODE_RUN) at $(BENCH_PERIOD_NS) ns"
	@misses=""; log=$(BENCH_IDCODE)/tap.log; \
	$(SIM) -f $(BENCH_IDCODE)/files.f --top $(BENCH_TOP) $(BENCH_IDCODE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -qE "$(BENCH_IDCODE_MESSAGE)" $$log; then \
	  echo "failed as it must  $$log (exit $$status)"; grep -E "$(BENCH_IDCODE_MESSAGE)" $$log | head -n 4; \
	else echo "FAIL  $$log: the bad input was not caught (exit $$status)"; misses="$$misses $$log"; fi; \
	errors=$$(sed -n 's/^NOTE [0-9]* checks, \([0-9]*\) errors.*/\1/p' $$log); \
	printed=$$(grep -c "^ERROR" $$log); others=$$(grep "^ERROR" $$log | grep -vcE "$(BENCH_IDCODE_MESSAGE)"); \
	if [ -n "$$errors" ] && [ "$$errors" -eq "$$printed" ] && [ "$$others" -eq 0 ]; then \
	  echo "  its $$errors errors are all IDCODE reads"; \
	else echo "FAIL  $$log: $${errors:-no} errors counted, $$printed printed, $$others of them not an IDCODE read"; misses="$$misses $$log"; fi; \
	$(sim_verdict)

# Fit fetch against load_done on the RTL of both dies: two estimators side by side, one with
# traffic on XI, XQ and YQ whose load_done of YI falls on a fetch slot with YQ's fetch pending, the
# other with YQ's traffic alone. YQ's fits and references must be the same in both, and the run
# fails if the fetch slot was not reached. The bench also records YQ's beats, references and
# register reads, and the reference model, run on those beats, must give the same fits of epochs
# 0 to 5 and the same reference pairs for both estimators.
BENCH_FETCH ?= build/bench_fetch
BENCH_FETCH_BENCH = tests/bench/oce_fetch_tb.sv
BENCH_FETCH_MODEL = tests/bench/fetch_model_check.py
BENCH_FETCH_MODEL_OPTIONS = --fits 6 --pairs 128

# A run, $(1) run folder, $(2) clk period. The record is removed first, so that a run that
# writes none cannot be judged on an old one.
bench_fetch_run = rm -f $(1)/model.txt; \
  $(call sim_run,$(1)/files.f,oce_fetch_tb,+period_ns=$(2) +model_file=$(1)/model.txt,$(1)/bench.log)

# The model check of a run's record, $(1) run folder, $(2) design name
bench_fetch_model = $(PYTHON) $(BENCH_FETCH_MODEL) $(1)/model.txt --design $(2) $(BENCH_FETCH_MODEL_OPTIONS) > $(1)/model.log 2>&1

.PHONY: bench-fetch
bench-fetch:
	$(foreach design,$(CHECK_DESIGNS),$(call check_file_list,$(BENCH_FETCH_BENCH),$(design),$(BENCH_FETCH)))
	@misses=""; \
	$(foreach design,$(CHECK_DESIGNS),\
	  $(call bench_fetch_run,$(BENCH_FETCH)/$(call design_name,$(design)),$(call design_period,$(design))); \
	  grep -hE "^(YQ references|load_done in a fetch slot)" $(BENCH_FETCH)/$(call design_name,$(design))/bench.log; \
	  log=$(BENCH_FETCH)/$(call design_name,$(design))/model.log; \
	  $(call bench_fetch_model,$(BENCH_FETCH)/$(call design_name,$(design)),$(call design_name,$(design))); status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q "^MODEL PASS"; then echo "pass  $$log"; \
	    grep -hE "^(model YQ fit of epoch 2|MODEL)" $$log; \
	  else echo "FAIL  $$log (exit $$status)"; grep -E "^(MISS|MODEL|Traceback)" $$log | head -n 20; misses="$$misses $$log"; fi;) \
	$(sim_verdict)

# The fetch check on a bad input: a copy of the RTL whose fit control starts a FETCH in the cycle
# of a load_done, run on the 1.06 GHz die. YQ's fits and references must then differ, and the
# model check must fail on the busy estimator's YQ fit of epoch 2 while the quiet one agrees with
# the model.
BENCH_FETCH_DEMO = $(BENCH_FETCH)/demo
BENCH_FETCH_DEMO_FILE = rtl/oce_fit_control.sv
BENCH_FETCH_DEMO_DESIGN = designs/oce_top.json
BENCH_FETCH_DEMO_MESSAGE = FETCH of tributary 3 sent in the cycle of the load_done of tributary 2
BENCH_FETCH_DEMO_MODEL_MESSAGE = ^MODEL FAIL .* [1-9][0-9]* mismatches with XI, XQ and YI busy, 0 mismatches with YQ alone$$
BENCH_FETCH_DEMO_MODEL_MISS = ^MISS busy: fits( [0-9]+)* 2( [0-9]+)* differ from the model

.PHONY: bench-fetch-fail-demo
bench-fetch-fail-demo:
	@mkdir -p $(BENCH_FETCH_DEMO)/rtl
	@sed "s/ && load_ready && !load_done) begin$$/ \&\& load_ready) begin/" $(BENCH_FETCH_DEMO_FILE) > $(BENCH_FETCH_DEMO)/$(BENCH_FETCH_DEMO_FILE)
	@changed=$$(diff $(BENCH_FETCH_DEMO_FILE) $(BENCH_FETCH_DEMO)/$(BENCH_FETCH_DEMO_FILE) | grep -c '^<'); \
	  test $$changed -eq 2 || { echo "FAIL: the demonstration edit changed $$changed lines of $(BENCH_FETCH_DEMO_FILE), not two"; exit 1; }
	@echo "bad input: $(BENCH_FETCH_DEMO)/$(BENCH_FETCH_DEMO_FILE), the fetch slot taken in the cycle of a load_done"
	$(call sim_file_list,$(BENCH_FETCH_DEMO)/files.f,$(BENCH_FETCH_BENCH) $(patsubst $(BENCH_FETCH_DEMO_FILE),$(BENCH_FETCH_DEMO)/$(BENCH_FETCH_DEMO_FILE),$(call design_files,$(BENCH_FETCH_DEMO_DESIGN))) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(call design_defines,$(BENCH_FETCH_DEMO_DESIGN)))
	@misses=""; rm -f $(BENCH_FETCH_DEMO)/model.txt; \
	$(call sim_run_bad,$(BENCH_FETCH_DEMO)/files.f,oce_fetch_tb,+period_ns=$(call design_period,$(BENCH_FETCH_DEMO_DESIGN)) +model_file=$(BENCH_FETCH_DEMO)/model.txt,$(BENCH_FETCH_DEMO)/bench.log,$(BENCH_FETCH_DEMO_MESSAGE)); \
	grep -hE "^YQ (fit of epoch 2|references)" $(BENCH_FETCH_DEMO)/bench.log; \
	log=$(BENCH_FETCH_DEMO)/model.log; \
	$(call bench_fetch_model,$(BENCH_FETCH_DEMO),$(call design_name,$(BENCH_FETCH_DEMO_DESIGN))); status=$$?; \
	if [ $$status -ne 0 ] && tail -n 1 $$log | grep -qE "$(BENCH_FETCH_DEMO_MODEL_MESSAGE)" && grep -qE "$(BENCH_FETCH_DEMO_MODEL_MISS)" $$log; then \
	  echo "failed as it must  $$log (exit $$status)"; \
	  grep -E "$(BENCH_FETCH_DEMO_MODEL_MISS)|^MISS busy: YQ (fit of epoch 2,|reference at epoch 4 c = 191:)|^MODEL" $$log; \
	else echo "FAIL  $$log: the model check did not fail on the busy estimator alone (exit $$status)"; \
	  grep -E "^(MISS|MODEL|Traceback)" $$log | head -n 12; misses="$$misses $$log"; fi; \
	$(sim_verdict)

# Counter registers at the snapshot fetch, on the RTL of both dies: the top bench, tb/oce_tb.sv as
# it stands, run on vectors of its own that tests/bench/make_count_vectors.py writes from the
# reference model into the run's folder, where the bench reads them as tb/vectors/counts. Its
# early reads of SKIPPED_1 to _3, DROPPED_2 and _3 fall between the fetch of the tributary before
# and their own, where each must still read the count of the fetch before; then all eight
# counters after the fetches. The bench runs from that folder, its files named by full path.
BENCH_COUNTS ?= build/bench_counts
BENCH_COUNTS_GENERATOR = tests/bench/make_count_vectors.py
BENCH_COUNTS_RUN = +test=counts
BENCH_COUNTS_SOURCES = $(abspath $(call bench_field," ".join(design["bench"]["files"]))) \
  $(addprefix -I,$(abspath $(call bench_field," ".join(design["bench"]["inc"]))))

# The vectors: the generator exits 1 if a SKIPPED register has no early read that meets an odd count
.PHONY: bench-counts-vectors
bench-counts-vectors:
	@rm -rf $(BENCH_COUNTS)/tb
	@mkdir -p $(BENCH_COUNTS)
	@$(PYTHON) $(BENCH_COUNTS_GENERATOR) --out $(BENCH_COUNTS)/tb/vectors > $(BENCH_COUNTS)/vectors.log 2>&1 \
	  || { cat $(BENCH_COUNTS)/vectors.log; echo "FAIL: $(BENCH_COUNTS_GENERATOR) wrote no vectors"; exit 1; }
	@grep -E "^counts: (early reads|[0-9]+ register reads)" $(BENCH_COUNTS)/vectors.log

# $(1) design file: the run's file list, with full paths
define bench_counts_files
	$(call sim_file_list,$(BENCH_COUNTS)/$(call design_name,$(1))/files.f,$(BENCH_COUNTS_SOURCES) \
	  $(abspath $(call design_files,$(1)) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS)) $(call design_defines,$(1)))

endef

# $(1) run folder, $(2) clk period: the simulator from the folder of the vectors; the log is judged as sim_run judges
bench_counts_run = (cd $(BENCH_COUNTS) && $(SIM) -f $(abspath $(1))/files.f --top $(BENCH_TOP) $(BENCH_COUNTS_RUN) \
  +period_ns=$(2)) > $(1)/bench.log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/bench.log)" = "BENCH PASS" ]; then echo "pass  $(1)/bench.log"; \
    grep -E "^NOTE [0-9]+ checks" $(1)/bench.log; \
  else echo "FAIL  $(1)/bench.log (exit $$status)"; grep -E "MISS|ERROR|FAIL" $(1)/bench.log | head -n 10; misses="$$misses $(1)/bench.log"; fi

.PHONY: bench-counts
bench-counts: bench-counts-vectors
	$(bench_settings)
	$(foreach design,$(CHECK_DESIGNS),$(call bench_counts_files,$(design)))
	@misses=""; \
	$(foreach design,$(CHECK_DESIGNS),$(call bench_counts_run,$(BENCH_COUNTS)/$(call design_name,$(design)),$(call design_period,$(design)));) \
	$(sim_verdict)

# The counters' check on a bad input: a copy of the RTL whose fit control writes 17 bits from the
# 16-bit skipped count of tributary t, so that its fetch also clears bit 0 of SKIPPED of tributary
# t+1, run on the 1.06 GHz die. The run must fail, with an error at each early read of SKIPPED_1
# to _3 that the generator lists with an odd count before, and no other.
BENCH_COUNTS_DEMO = $(BENCH_COUNTS)/demo
BENCH_COUNTS_DEMO_FILE = rtl/oce_fit_control.sv
BENCH_COUNTS_DEMO_DESIGN = designs/oce_top.json
BENCH_COUNTS_DEMO_MESSAGE = ^ERROR .* read 01[567] at edge

.PHONY: bench-counts-fail-demo
bench-counts-fail-demo: bench-counts-vectors
	$(bench_settings)
	@mkdir -p $(BENCH_COUNTS_DEMO)/rtl
	@sed 's/^\( *skipped\[16\*t +: \)16\(\] <= load_data\[15:0\];\)$$/\117\2/' $(BENCH_COUNTS_DEMO_FILE) > $(BENCH_COUNTS_DEMO)/$(BENCH_COUNTS_DEMO_FILE)
	@changed=$$(diff $(BENCH_COUNTS_DEMO_FILE) $(BENCH_COUNTS_DEMO)/$(BENCH_COUNTS_DEMO_FILE) | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of $(BENCH_COUNTS_DEMO_FILE), not one"; exit 1; }
	@echo "bad input: $(BENCH_COUNTS_DEMO)/$(BENCH_COUNTS_DEMO_FILE), skipped[16*t +: 17] <= load_data[15:0]"
	$(call sim_file_list,$(BENCH_COUNTS_DEMO)/files.f,$(BENCH_COUNTS_SOURCES) \
	  $(abspath $(patsubst $(BENCH_COUNTS_DEMO_FILE),$(BENCH_COUNTS_DEMO)/$(BENCH_COUNTS_DEMO_FILE),$(call design_files,$(BENCH_COUNTS_DEMO_DESIGN))) \
	  $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS)) $(call design_defines,$(BENCH_COUNTS_DEMO_DESIGN)))
	@misses=""; log=$(BENCH_COUNTS_DEMO)/bench.log; \
	(cd $(BENCH_COUNTS) && $(SIM) -f $(abspath $(BENCH_COUNTS_DEMO))/files.f --top $(BENCH_TOP) $(BENCH_COUNTS_RUN) \
	  +period_ns=$(call design_period,$(BENCH_COUNTS_DEMO_DESIGN))) > $$log 2>&1; status=$$?; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -qE "$(BENCH_COUNTS_DEMO_MESSAGE)" $$log; then \
	  echo "failed as it must  $$log (exit $$status)"; grep -E "$(BENCH_COUNTS_DEMO_MESSAGE)" $$log | head -n 4; \
	else echo "FAIL  $$log: the bad input was not caught (exit $$status)"; misses="$$misses $$log"; fi; \
	errors=$$(sed -n 's/^NOTE [0-9]* checks, \([0-9]*\) errors.*/\1/p' $$log); \
	printed=$$(grep -c "^ERROR" $$log); others=$$(grep "^ERROR" $$log | grep -vcE "$(BENCH_COUNTS_DEMO_MESSAGE)"); \
	listed=$$(sed -n 's/^counts: early reads of SKIPPED_[123]: [0-9]*, \([0-9]*\) with an odd count before$$/\1/p' $(BENCH_COUNTS)/vectors.log \
	  | awk '{ sum += $$1; rows++ } END { if (rows == 3) print sum }'); \
	for register in 015 016 017; do echo "  errors at reads of $$register: $$(grep -c "^ERROR .* read $$register at edge" $$log)"; done; \
	if [ -n "$$errors" ] && [ -n "$$listed" ] && [ "$$errors" -eq "$$printed" ] && [ "$$others" -eq 0 ] && [ "$$errors" -eq "$$listed" ]; then \
	  echo "  its $$errors errors are the $$listed early reads of SKIPPED_1 to _3 with an odd count before"; \
	else echo "FAIL  $$log: $${errors:-no} errors counted, $$printed printed, $$others of them not a SKIPPED_1 to _3 read, $${listed:-no} reads listed"; \
	  misses="$$misses $$log"; fi; \
	$(sim_verdict)

# The MBIST abort flag: the controller's unit bench, the same bench on a copy whose flag misses a
# fall of bist_mode in the start's cycle, which must fail on that case, and the top bench with
# eco/abort_flag/bench.patch applied to a copy of tb/, which stays as locked, in every run of the
# design file on rtl/ (the tap run ends with the aborts)
ABORT_BUILD ?= build/abort
ABORT_BENCH_PATCH = eco/abort_flag/bench.patch
ABORT_TOP = $(ABORT_BUILD)/bench
ABORT_TOP_FILES = $(patsubst tb/%.sv,$(ABORT_TOP)/tb/%.sv,$(BENCH_SOURCES)) \
  $(BENCH_RTL_FILES) $(SIM_MACRO_MODELS) $(SIM_RTL_CELLS) $(BENCH_DEFINES)
ABORT_UNIT_BENCH = tests/unit/oce_mbist_abort_tb.sv
ABORT_UNIT = $(ABORT_BUILD)/unit
ABORT_BAD = $(ABORT_BUILD)/unit_bad
ABORT_BAD_MESSAGE = MISS start_cycle \(edge 8\), bist_mode cleared at the start's edge: abort 0 and never rose
ABORT_BAD_CASES = cases missed: start_cycle set_wins

# $(1) build folder, $(2) the controller's source
define abort_unit_build
	@mkdir -p $(1)
	$(call sim_file_list,$(1)/files.f,$(ABORT_UNIT_BENCH) $(2))
	@verilator --lint-only --timing -Wall --top-module oce_mbist_abort_tb -f $(1)/files.f > $(1)/lint.log 2>&1 \
	  || { cat $(1)/lint.log; echo "FAIL: lint of $(ABORT_UNIT_BENCH) on $(2)"; exit 1; }
endef

.PHONY: abort-unit abort-unit-bad bench-abort
abort-unit:
	$(call abort_unit_build,$(ABORT_UNIT),rtl/oce_mbist.sv)
	@misses=""; \
	$(call sim_run,$(ABORT_UNIT)/files.f,oce_mbist_abort_tb,,$(ABORT_UNIT)/bench.log); \
	grep -E "^SUMMARY" $(ABORT_UNIT)/bench.log; \
	$(sim_verdict)

abort-unit-bad:
	@rm -rf $(ABORT_BAD)
	@mkdir -p $(ABORT_BAD)
	@sed 's/ || start_edge)) begin$$/)) begin/' rtl/oce_mbist.sv > $(ABORT_BAD)/oce_mbist.sv
	@changed=$$(diff rtl/oce_mbist.sv $(ABORT_BAD)/oce_mbist.sv | grep -c '^<'); \
	  test $$changed -eq 1 || { echo "FAIL: the demonstration edit changed $$changed lines of oce_mbist.sv, not one"; exit 1; }
	@echo "bad input: $(ABORT_BAD)/oce_mbist.sv, start_edge taken out of the abort flag's set condition"
	$(call abort_unit_build,$(ABORT_BAD),$(ABORT_BAD)/oce_mbist.sv)
	@misses=""; \
	$(call sim_run_bad,$(ABORT_BAD)/files.f,oce_mbist_abort_tb,,$(ABORT_BAD)/bench.log,$(ABORT_BAD_MESSAGE)); \
	if grep -qx "$(ABORT_BAD_CASES)" $(ABORT_BAD)/bench.log; then echo "  $(ABORT_BAD_CASES)"; \
	else echo "FAIL  $(ABORT_BAD)/bench.log: other cases than the start's cycle missed"; grep "^cases missed" $(ABORT_BAD)/bench.log; \
	  misses="$$misses $(ABORT_BAD)/bench.log"; fi; \
	$(sim_verdict)

bench-abort:
	$(bench_settings)
	@rm -rf $(ABORT_TOP)
	@mkdir -p $(ABORT_TOP)/tb
	@cp tb/oce_tb.sv $(ABORT_TOP)/tb/oce_tb.sv
	@patch -p1 --batch --quiet -d $(ABORT_TOP) < $(ABORT_BENCH_PATCH) || { echo "FAIL: $(ABORT_BENCH_PATCH) does not apply to tb/"; exit 1; }
	$(call sim_file_list,$(ABORT_TOP)/files.f,$(ABORT_TOP_FILES))
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(ABORT_TOP)/plusargs.txt
	@misses=""; runs=0; \
	while read -r plusargs <&3; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(call sim_run,$(ABORT_TOP)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(BENCH_PERIOD_NS),$(ABORT_TOP)/$$name.log); \
	done 3< $(ABORT_TOP)/plusargs.txt; \
	echo "$$runs runs on rtl/ with the patched bench, built with $$(grep -E '^-D' $(ABORT_TOP)/files.f | tr '\n' ' ')"; \
	$(sim_verdict)

# Every RTL check and demonstration, then the netlist checks
.PHONY: simchecks simchecks-netlist
simchecks: xprop xprop-fail-demo mbist mbist-fail-demo
simchecks-netlist: xprop-netlist xprop-netlist-fail-demo mbist-netlist

# Scan shift through the 32 chains of the top, on netlists written from the
# stitched layouts. SCAN_STAGE names the layout stage: place now, the final
# stage once routing exists.
SCAN_BUILD ?= build/scansim
SCAN_STAGE ?= place
SCAN_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)
SCAN_RUN = $(SCAN_BUILD)/$(SCAN_STAGE)
SCAN_BENCH = tests/scan/oce_scan_tb.sv
SCAN_TOP_NETLIST ?= $(SCAN_RUN)/oce_top.v
SCAN_PART_NETLIST ?= $(SCAN_RUN)/oce_part.v
SCAN_TOP_CHAINS ?= $(SCAN_FLOW_BUILD)/oce_top/scan_chains.txt
SCAN_PART_CHAINS ?= $(SCAN_FLOW_BUILD)/oce_part/scan_chains.txt
# As flow/oce_top.mk stitches them
SCAN_PARTITION_INSTANCES = u_part_xi u_part_xq u_part_yi u_part_yq
SCAN_PARTITION_CHAINS = 8
SCAN_CELL_DIR = $(SCAN_BUILD)/cells
scan_cell_files = $(patsubst $(SIM_CELL_DIR)/%,$(SCAN_CELL_DIR)/%,$(sim_cell_files))

# Layouts and chain lists must exist
$(SCAN_FLOW_BUILD)/%/$(SCAN_STAGE).odb:
	@echo "FAIL: no layout at $@ (run the flow to that stage first)"; exit 1
$(SCAN_FLOW_BUILD)/%/scan_chains.txt:
	@echo "FAIL: no chain list at $@ (run the flow's stitch first)"; exit 1

# A netlist given by path, such as the final one of the hand-off views, must exist
SCAN_GIVEN_NETLISTS = $(filter-out $(SCAN_RUN)/%,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST))
ifneq ($(SCAN_GIVEN_NETLISTS),)
$(SCAN_GIVEN_NETLISTS):
	@echo "FAIL: no netlist at $@"; exit 1
endif

# Netlist of each level
$(SCAN_RUN)/%.v: $(SCAN_FLOW_BUILD)/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	SCAN_THREADS=$(SIM_THREADS) SCAN_LAYOUT=$< SCAN_NETLIST=$@.new laypnr -exit tests/scan/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	  || { tail -n 5 $(@D)/$*_netlist.log; exit 1; }
	@test -s $@.new || { echo "FAIL: no netlist written from $<"; exit 1; }
	@mv $@.new $@

# Chain lengths for the bench
$(SCAN_RUN)/oce_scan_chains.svh: $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/chain_lengths.py --top $(SCAN_TOP_CHAINS) --partition $(SCAN_PART_CHAINS) \
	  --instances $(SCAN_PARTITION_INSTANCES) --partition-chains $(SCAN_PARTITION_CHAINS) --out $@

# Kit cell models, by the rule above in a folder of this check's own
# The copy runs in a make of its own with this check's folder; there the two folders are
# one, and this rule must not stand, or it calls itself without end.
ifneq ($(SCAN_CELL_DIR),$(SIM_CELL_DIR))
$(SCAN_CELL_DIR)/.copied:
	@$(MAKE) --no-print-directory SIM_BUILD=$(SCAN_BUILD) $@
endif

SCAN_INPUTS = $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_RUN)/oce_scan_chains.svh $(SCAN_CELL_DIR)/.copied
scan_files = $(SCAN_BENCH) $(1) $(SCAN_PART_NETLIST) $(SIM_MACRO_MODELS) $(scan_cell_files) -I $(SCAN_RUN)
scan_table = grep -E "^(CHAIN|chains failing)" $(1);

.PHONY: scan-sim scan-sim-fail-demo
scan-sim: $(SCAN_INPUTS)
	@for netlist in $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST); do \
	  test -s $$netlist || { echo "FAIL: no netlist at $$netlist"; exit 1; }; \
	done
	$(call sim_file_list,$(SCAN_RUN)/files.f,$(call scan_files,$(SCAN_TOP_NETLIST)))
	@misses=""; \
	$(call sim_run,$(SCAN_RUN)/files.f,oce_scan_tb,-nospecify,$(SCAN_RUN)/scan.log); \
	$(call scan_table,$(SCAN_RUN)/scan.log) \
	$(sim_verdict)

# The check on bad inputs: copies of the top netlist with one scan connection
# spoiled, each of which must fail its own chain and no other. One leaves a
# flop's SI open; the other takes SI from the flop before, which so drops out of
# the chain and leaves it one flop short, with no unknown value to give it away.
# Cases: mode, chain, flop of the chain's top segment, what its MISS line says.
SCAN_DEMO = $(SCAN_RUN)/demo
SCAN_DEMO_CASES = open:13:75:gave_x, skip:22:40:length_688_measured,_689_listed

scan-sim-fail-demo: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_DEMO)
	@misses=""; \
	for case in $(SCAN_DEMO_CASES); do \
	  IFS=:; set -- $$case; IFS=" "; mode=$$1; chain=$$2; flop=$$3; said=$$(echo $$4 | tr _ " "); \
	  run=$(SCAN_DEMO)/$$mode; mkdir -p $$run; \
	  (cd tests/scan && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) cut_scan.py --netlist $(abspath $(SCAN_TOP_NETLIST)) --chains $(abspath $(SCAN_TOP_CHAINS)) \
	    --chain $$chain --flop $$flop --mode $$mode --out $(abspath $(SCAN_DEMO))/$$mode/oce_top.v) \
	    || { misses="$$misses $$run"; continue; }; \
	  changed=$$(diff $(SCAN_TOP_NETLIST) $$run/oce_top.v | grep -c '^<'); \
	  if [ $$changed -ne 1 ]; then echo "FAIL: the $$mode edit changed $$changed lines of $(SCAN_TOP_NETLIST), not one"; \
	    misses="$$misses $$run"; continue; fi; \
	  printf '%s\n' $(call scan_files,$$run/oce_top.v) > $$run/files.f; \
	  $(call sim_run_bad,$$run/files.f,oce_scan_tb,-nospecify,$$run/scan.log,MISS chain $$chain: .*$$said); \
	  failed=$$(grep -c "MISS chain" $$run/scan.log); \
	  if [ "$$failed" -ne 1 ]; then echo "FAIL: $$failed chains failed, not chain $$chain alone"; misses="$$misses $$run/scan.log"; fi; \
	  grep -E "^CHAIN +$$chain |^chains failing" $$run/scan.log; \
	done; \
	$(sim_verdict)
