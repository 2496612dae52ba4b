# Poppy command lines of the parallel pattern bench and the planted defects, run from the checkout's root

ifeq ($(origin sim_run),undefined)
include tools/sim.mk
endif

PATTERN_BUILD ?= build/patterns
PATTERN_BENCH = tests/patterns/oce_pattern_tb.sv
PATTERN_DEFECT = tests/patterns/oce_defect.sv
PATTERN_TOP = oce_pattern_tb
PATTERN_SCRIPT = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/patterns/pattern_bench.py
DEFECT_SCRIPT = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/patterns/plant_defects.py

# Die and pattern set: rev3 (the 1.06 GHz die, revision 3), grade (1.2 GHz) or oce_part (alone)
PATTERN_DIE ?= rev3
PATTERN_MODEL ?= stuck
PATTERN_SET ?= build/atpg/$(PATTERN_DIE)/$(PATTERN_MODEL)/patterns.txt.gz
PATTERN_FAULTS ?= $(dir $(PATTERN_SET))faults.tsv.gz
PATTERN_RUN ?= $(PATTERN_BUILD)/$(PATTERN_DIE)_$(PATTERN_MODEL)

pattern_rev3_top = build/flow/oce_top/final.v
pattern_rev3_part = build/flow/oce_part/final.v
pattern_rev3_chains = build/views/oce_top/oce_top_scan_chains.txt
pattern_rev3_idcode = 0x3CE01F0F
pattern_rev3_period = 943
pattern_grade_top = build/flow/oce_top_1200/final.v
pattern_grade_part = build/flow/oce_part_1200/final.v
pattern_grade_chains = build/views_1200/oce_top/oce_top_scan_chains.txt
pattern_grade_idcode = 0x9CE01F0F
pattern_grade_period = 833
pattern_oce_part_top =
pattern_oce_part_part = build/flow/oce_part/final.v
pattern_oce_part_chains = build/flow/oce_part/scan_chains.txt
pattern_oce_part_idcode = 0x3CE01F0F
pattern_oce_part_period = 943

PATTERN_TOP_NETLIST ?= $(pattern_$(PATTERN_DIE)_top)
PATTERN_PART_NETLIST ?= $(pattern_$(PATTERN_DIE)_part)
PATTERN_CHAINS ?= $(pattern_$(PATTERN_DIE)_chains)
PATTERN_CONSTRAINTS = $(if $(PATTERN_TOP_NETLIST),flow/test/oce_top_capture.txt,flow/test/oce_part_capture.txt)
PATTERN_SETUP = flow/test/oce_top_setup.txt
pattern_design = $(if $(PATTERN_TOP_NETLIST),--top-netlist $(PATTERN_TOP_NETLIST)) --partition-netlist $(PATTERN_PART_NETLIST)
pattern_netlists = $(PATTERN_TOP_NETLIST) $(PATTERN_PART_NETLIST)

# Runs: one thread each, in the simulator's steady mode, and rows of at most 40 patterns. Without
# the steady mode the time a pattern of the top grew from 0.4 s to over 10 s within 20 patterns.
# With it the pace holds for about 50 patterns of the top in one run and then collapses in the
# same way, whatever the patterns, so a longer range is cut into rows that start afresh.
PATTERN_JOBS ?= 4
PATTERN_CHUNK ?= 40
PATTERN_SEED ?= 1
PATTERN_ROW_TIMEOUT ?= 7200
PATTERN_OPTIONS = --timescale 1ns/1ps --seed $(SIM_SEED) --threads 1 --build-threads $(SIM_THREADS) --repeat -nospecify
PATTERN_SIM = poppy sim $(PATTERN_OPTIONS)
PATTERN_BATCH = poppy batch --plain $(PATTERN_OPTIONS) -j $(PATTERN_JOBS) --timeout $(PATTERN_ROW_TIMEOUT)

PATTERN_CELL_DIR = $(PATTERN_BUILD)/cells
pattern_cell_files = $(patsubst $(SIM_CELL_DIR)/%,$(PATTERN_CELL_DIR)/%,$(sim_cell_files))

ifneq ($(PATTERN_CELL_DIR),$(SIM_CELL_DIR))
$(PATTERN_CELL_DIR)/.copied:
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(PATTERN_BUILD) $@
endif

# Inputs must exist: a missing pattern set, netlist or listing fails the check
define pattern_check_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL: no $$file"; exit 1; }; done
endef

# $(1) list file, $(2) netlists, $(3) folder of the generated include
pattern_file_list = $(call sim_file_list,$(1),$(PATTERN_DEFECT) $(PATTERN_BENCH) $(2) $(SIM_MACRO_MODELS) $(pattern_cell_files) -I $(3))

# A batch of rows: $(1) file list, $(2) top, $(3) rows, $(4) results folder, $(5) plusargs of every row.
# The results folder gets status.txt (row and exit status) and logs/<row>.log.
define pattern_batch
	@rm -rf $(4)/batch $(4)/logs $(4)/status.txt
	@mkdir -p $(4)/logs
	@echo "$$(grep -c . $(3)) rows, $(PATTERN_JOBS) at once: $(4)"
	@start=$$(date +%s); \
	  $(PATTERN_BATCH) -f $(1) --top $(2) --lanes $(3) --out $(4)/batch $(5) > $(4)/batch.log 2>&1; \
	  echo "batch exit $$? after $$(($$(date +%s) - start)) s"; tail -n 3 $(4)/batch.log
	@test -f $(4)/batch/records.txt || { echo "FAIL: the batch left no records in $(4)/batch"; exit 1; }
	@sed -n 's/^\([0-9][0-9]*\) V EXIT status=\([0-9][0-9]*\)$$/\1 \2/p' $(4)/batch/records.txt > $(4)/status.txt
	@for row in $$(cut -d' ' -f1 $(4)/batch/rows.txt); do \
	  cat $(4)/batch/rows/$$row/stdout $(4)/batch/rows/$$row/stderr > $(4)/logs/$$row.log 2>/dev/null; \
	done
endef

# Bench data of the pattern set
PATTERN_DATA = $(PATTERN_RUN)/data

.PHONY: patterns-data patterns-sim patterns-flush patterns-fail-demo
patterns-data:
	$(call pattern_check_inputs,$(PATTERN_SET) $(pattern_netlists) $(PATTERN_CHAINS))
	$(PATTERN_SCRIPT) bench --patterns $(PATTERN_SET) $(pattern_design) --constraints $(PATTERN_CONSTRAINTS) \
	  $(if $(PATTERN_TOP_NETLIST),--setup $(PATTERN_SETUP)) --chains $(PATTERN_CHAINS) --out $(PATTERN_DATA)
	$(call pattern_file_list,$(PATTERN_DATA)/files.f,$(pattern_netlists),$(PATTERN_DATA))
	@sha256sum $(PATTERN_SET) | tee $(PATTERN_DATA)/set.sha256

# The whole set in rows of PATTERN_CHUNK patterns
patterns-sim: patterns-data $(PATTERN_CELL_DIR)/.copied
	$(PATTERN_SCRIPT) rows --count $$(cat $(PATTERN_DATA)/count.txt) --chunk $(PATTERN_CHUNK) --seed $(PATTERN_SEED) \
	  --out $(PATTERN_RUN)/sim/rows.txt
	$(call pattern_batch,$(PATTERN_DATA)/files.f,$(PATTERN_TOP),$(PATTERN_RUN)/sim/rows.txt,$(PATTERN_RUN)/sim,)
	$(PATTERN_SCRIPT) verdict --rows $(PATTERN_RUN)/sim/rows.txt --results $(PATTERN_RUN)/sim \
	  --count $$(cat $(PATTERN_DATA)/count.txt)

# 0011 through every chain from the scan ports
patterns-flush: patterns-data $(PATTERN_CELL_DIR)/.copied
	@misses=""; \
	$(PATTERN_SIM) -f $(PATTERN_DATA)/files.f --top $(PATTERN_TOP) +flush > $(PATTERN_RUN)/flush.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^FLUSH PASS" $(PATTERN_RUN)/flush.log; then echo "pass  $(PATTERN_RUN)/flush.log"; \
	else echo "FAIL  $(PATTERN_RUN)/flush.log (exit $$status)"; grep -E "MISMATCH" $(PATTERN_RUN)/flush.log; misses=x; fi; \
	grep "^FLUSH" $(PATTERN_RUN)/flush.log; $(sim_verdict)

# Bad copies, each of which must fail: pattern 0 with one carrier's load bit inverted, which the
# carrier check must catch after the load, and pattern 0 with its first expected bit flipped
PATTERN_DEMO = $(PATTERN_RUN)/demo
PATTERN_DEMO_CARRIER = $(if $(PATTERN_TOP_NETLIST),u_ref_store.bist_mode_q*,bist_mode_q*)
pattern_demo_message_carrier = ^MISMATCH pattern 0 carrier .* expected 1 got 0 after load$$
pattern_demo_message_expect = ^MISMATCH pattern 0 flop .* expected [01] got [01]$$

patterns-fail-demo: patterns-data $(PATTERN_CELL_DIR)/.copied
	@misses=""; \
	for what in carrier expect; do \
	  run=$(PATTERN_DEMO)/$$what; mkdir -p $$run; \
	  $(PATTERN_SCRIPT) spoil --patterns $(PATTERN_SET) --what $$what --flop '$(PATTERN_DEMO_CARRIER)' --out $$run/patterns.txt.gz \
	    || { misses="$$misses $$run"; continue; }; \
	  $(PATTERN_SCRIPT) bench --patterns $$run/patterns.txt.gz $(pattern_design) --constraints $(PATTERN_CONSTRAINTS) \
	    $(if $(PATTERN_TOP_NETLIST),--setup $(PATTERN_SETUP)) --chains $(PATTERN_CHAINS) --out $$run > /dev/null \
	    || { misses="$$misses $$run"; continue; }; \
	  printf '%s\n' $(PATTERN_DEFECT) $(PATTERN_BENCH) $(pattern_netlists) $(SIM_MACRO_MODELS) $(pattern_cell_files) -I $$run > $$run/files.f; \
	  $(PATTERN_SIM) -f $$run/files.f --top $(PATTERN_TOP) +first=0 +last=0 > $$run/sim.log 2>&1; status=$$?; \
	  if [ $$what = carrier ]; then message='$(pattern_demo_message_carrier)'; else message='$(pattern_demo_message_expect)'; fi; \
	  if [ $$status -ne 0 ] && [ $$(grep -c "^MISMATCH" $$run/sim.log) -eq 1 ] && grep -qE "$$message" $$run/sim.log; then \
	    echo "failed as it must  $$run/sim.log (exit $$status)"; grep "^MISMATCH" $$run/sim.log; \
	  else echo "FAIL  $$run/sim.log: the bad input was not caught (exit $$status)"; tail -n 3 $$run/sim.log; misses="$$misses $$run"; fi; \
	done; \
	$(sim_verdict)

# Scratch sets before the generator's exist: random loads, expects recorded on the netlists with
# the functional inputs and the macros' read data unknown. A batch row writes its files into a
# root of its own under the batch folder, so the captures are gathered from there.
SCRATCH_COUNT ?= 40
SCRATCH_RUN = $(PATTERN_BUILD)/scratch/$(PATTERN_DIE)_$(PATTERN_MODEL)

.PHONY: patterns-scratch
patterns-scratch: $(PATTERN_CELL_DIR)/.copied
	$(call pattern_check_inputs,$(pattern_netlists) $(PATTERN_CHAINS))
	@mkdir -p $(SCRATCH_RUN)
	$(PATTERN_SCRIPT) scratch --chains $(PATTERN_CHAINS) $(pattern_design) --constraints $(PATTERN_CONSTRAINTS) \
	  --count $(SCRATCH_COUNT) --seed $(PATTERN_SEED) --model $(PATTERN_MODEL) --period-ps $(pattern_$(PATTERN_DIE)_period) \
	  --idcode $(pattern_$(PATTERN_DIE)_idcode) --die $(PATTERN_DIE) --out $(SCRATCH_RUN)/unknown.txt.gz
	$(PATTERN_SCRIPT) bench --patterns $(SCRATCH_RUN)/unknown.txt.gz $(pattern_design) --constraints $(PATTERN_CONSTRAINTS) \
	  $(if $(PATTERN_TOP_NETLIST),--setup $(PATTERN_SETUP)) --chains $(PATTERN_CHAINS) --out $(SCRATCH_RUN)/record
	$(call pattern_file_list,$(SCRATCH_RUN)/record/files.f,$(pattern_netlists),$(SCRATCH_RUN)/record)
	$(PATTERN_SCRIPT) rows --count $(SCRATCH_COUNT) --chunk $(PATTERN_CHUNK) --seed $(PATTERN_SEED) \
	  --record $(abspath $(SCRATCH_RUN))/captured --out $(SCRATCH_RUN)/record/rows.txt
	$(call pattern_batch,$(SCRATCH_RUN)/record/files.f,$(PATTERN_TOP),$(SCRATCH_RUN)/record/rows.txt,$(SCRATCH_RUN)/record,)
	$(PATTERN_SCRIPT) verdict --rows $(SCRATCH_RUN)/record/rows.txt --results $(SCRATCH_RUN)/record --count $(SCRATCH_COUNT)
	find $(SCRATCH_RUN)/record/batch/rows -path '*/root/*' -name 'captured_*.txt' -exec cat {} + > $(SCRATCH_RUN)/captured.txt
	$(PATTERN_SCRIPT) record --patterns $(SCRATCH_RUN)/unknown.txt.gz --record $(SCRATCH_RUN)/captured.txt \
	  --out $(SCRATCH_RUN)/patterns.txt.gz

# Planted defects: one compile of the planted copies, each defect chosen by its row. Chain defects
# run the chain test of the serial bench (DEFECT_CHAIN_BENCH=serial) or the flush of this bench.
DEFECT_RUN ?= $(PATTERN_RUN)/defects
DEFECT_COUNT ?= 300
DEFECT_SEED ?= 1
DEFECT_OTHER_EACH ?= 4
DEFECT_CHAIN_SHARE ?= 0.2
DEFECT_WINDOW ?= 0
DEFECT_SPAN ?= 0
DEFECT_CHUNK ?= $(PATTERN_CHUNK)
DEFECT_CHAIN_BENCH ?= serial
DEFECT_MODELS = $(SIM_MACRO_MODELS) $(pattern_cell_files)
defect_netlists = $(if $(PATTERN_TOP_NETLIST),$(DEFECT_RUN)/plant/oce_top.v) $(DEFECT_RUN)/plant/oce_part.v

.PHONY: defects-plant defects-run defects-summary defects-fail-demo
defects-plant: patterns-data $(PATTERN_CELL_DIR)/.copied
	$(call pattern_check_inputs,$(PATTERN_FAULTS))
	$(DEFECT_SCRIPT) plant --faults $(PATTERN_FAULTS) --patterns $$(cat $(PATTERN_DATA)/count.txt) $(pattern_design) \
	  --cells $(DEFECT_MODELS) --count $(DEFECT_COUNT) --chain-share $(DEFECT_CHAIN_SHARE) \
	  --other-each $(DEFECT_OTHER_EACH) --window $(DEFECT_WINDOW) --span $(DEFECT_SPAN) --chunk $(DEFECT_CHUNK) --seed $(DEFECT_SEED) \
	  --out $(DEFECT_RUN)/plant
	$(call pattern_file_list,$(DEFECT_RUN)/plant/parallel.f,$(defect_netlists),$(PATTERN_DATA))

# The serial bench's chain test: its program of the same set cut after the first capture, played
# into the planted copies
DEFECT_SERIAL = $(DEFECT_RUN)/serial
defect_serial_level = $(if $(PATTERN_TOP_NETLIST),die,part)

ifeq ($(DEFECT_CHAIN_BENCH),serial)
ifeq ($(origin serial_stil),undefined)
include tools/patterns_serial.mk
endif
defect_chain_files = $(DEFECT_SERIAL)/files.f
defect_chain_top = $(SERIAL_TOP)
defect_chain_plusargs = +vectors=$(DEFECT_SERIAL)/vectors.txt $(if $(PATTERN_TOP_NETLIST),+idcode=$(patsubst 0x%,%,$(pattern_$(PATTERN_DIE)_idcode)))
defect-chain-program: defects-plant
	$(MAKE) --no-print-directory -f tools/patterns.mk defect-chain-vectors PATTERN_DIE=$(PATTERN_DIE) \
	  PATTERN_MODEL=$(PATTERN_MODEL) PATTERN_SET=$(PATTERN_SET) PATTERN_RUN=$(PATTERN_RUN) DEFECT_RUN=$(DEFECT_RUN) \
	  SERIAL_BUILD=$(PATTERN_BUILD)/serial SERIAL_COUNT=1 SERIAL_PART_COUNT=1 \
	  SERIAL_TOP_NETLIST=$(PATTERN_TOP_NETLIST) SERIAL_CHAINS=$(PATTERN_CHAINS) \
	  SERIAL_PART_ALONE=$(PATTERN_PART_NETLIST) SERIAL_PART_CHAINS=$(PATTERN_CHAINS) \
	  SERIAL_FILES="$(PATTERN_DEFECT) $(defect_netlists)" SERIAL_PART_FILES="$(PATTERN_DEFECT) $(defect_netlists)"
defect-chain-vectors: $(SERIAL_CELL_DIR)/.copied
	$(call serial_stil,$(defect_serial_level),$(PATTERN_SET),$(DEFECT_SERIAL),--first 1)
	$(call serial_vectors,$(defect_serial_level),$(DEFECT_SERIAL))
else
defect_chain_files = $(DEFECT_RUN)/plant/parallel.f
defect_chain_top = $(PATTERN_TOP)
defect_chain_plusargs = +flush
defect-chain-program: defects-plant
endif
.PHONY: defect-chain-program defect-chain-vectors

defects-run: defects-plant defect-chain-program
	$(call pattern_batch,$(defect_chain_files),$(defect_chain_top),$(DEFECT_RUN)/plant/chain_lanes.txt,$(DEFECT_RUN)/chain,$(defect_chain_plusargs))
	$(call pattern_batch,$(DEFECT_RUN)/plant/parallel.f,$(PATTERN_TOP),$(DEFECT_RUN)/plant/parallel_lanes.txt,$(DEFECT_RUN)/parallel,)
	$(MAKE) --no-print-directory -f tools/patterns.mk defects-summary PATTERN_DIE=$(PATTERN_DIE) PATTERN_MODEL=$(PATTERN_MODEL) \
	  PATTERN_SET=$(PATTERN_SET) PATTERN_RUN=$(PATTERN_RUN) DEFECT_RUN=$(DEFECT_RUN) DEFECT_CHAIN_BENCH=$(DEFECT_CHAIN_BENCH)

# A batch row's log sometimes lacks lines that the row printed (seen on a few rows in 300, whose
# exit status was right). Such rows run again alone, and their logs replace the batch's.
defect_summary = $(DEFECT_SCRIPT) summarize --plant $(DEFECT_RUN)/plant --parallel $(DEFECT_RUN)/parallel \
  --chain $(DEFECT_RUN)/chain --chain-bench $(DEFECT_CHAIN_BENCH)
defects-summary:
	@$(defect_summary) --unjudged $(DEFECT_RUN)/unjudged.txt > $(DEFECT_RUN)/summary_batch.txt; \
	if [ -s $(DEFECT_RUN)/unjudged.txt ]; then \
	  echo "$$(grep -c . $(DEFECT_RUN)/unjudged.txt) rows without the defect's confirmation in the batch's log, run again alone:"; \
	  while read -r bench row plusargs; do \
	    if [ $$bench = parallel ]; then files=$(DEFECT_RUN)/plant/parallel.f; top=$(PATTERN_TOP); more=""; \
	    else files=$(defect_chain_files); top=$(defect_chain_top); more="$(defect_chain_plusargs)"; fi; \
	    $(PATTERN_SIM) -f $$files --top $$top $$more $$plusargs > $(DEFECT_RUN)/$$bench/logs/$$row.log 2>&1; \
	    rc=$$?; echo "  $$bench row $$row: exit $$rc"; \
	    sed -i "s/^$$row [0-9]*$$/$$row $$rc/" $(DEFECT_RUN)/$$bench/status.txt; \
	  done < $(DEFECT_RUN)/unjudged.txt; \
	fi; \
	$(defect_summary) > $(DEFECT_RUN)/summary.txt; status=$$?; cat $(DEFECT_RUN)/summary.txt; exit $$status

# The check on a bad input: a copy of the fault list in which a few faults that no pattern can
# detect (untestable, redundant, tied or unused) are called detected by pattern 0. Each of them
# must pass its pattern and so fail the summary.
DEFECT_DEMO = $(PATTERN_RUN)/defects_demo
defects-fail-demo: patterns-data $(PATTERN_CELL_DIR)/.copied
	@mkdir -p $(DEFECT_DEMO)
	$(DEFECT_SCRIPT) spoil --faults $(PATTERN_FAULTS) --count 3 --seed $(DEFECT_SEED) --out $(DEFECT_DEMO)/faults.tsv.gz
	@rc=0; $(MAKE) --no-print-directory -f tools/patterns.mk defects-run PATTERN_DIE=$(PATTERN_DIE) PATTERN_MODEL=$(PATTERN_MODEL) \
	  PATTERN_SET=$(PATTERN_SET) PATTERN_RUN=$(PATTERN_RUN) PATTERN_FAULTS=$(DEFECT_DEMO)/faults.tsv.gz DEFECT_RUN=$(DEFECT_DEMO) \
	  DEFECT_COUNT=3 DEFECT_OTHER_EACH=0 DEFECT_CHAIN_SHARE=0 DEFECT_SPAN=$(PATTERN_CHUNK) > $(DEFECT_DEMO)/run.log 2>&1 || rc=$$?; \
	  missed=$$(grep -c "^MISSED detected" $(DEFECT_DEMO)/summary.txt 2>/dev/null); \
	  if [ $$rc -ne 0 ] && [ "$$missed" = 3 ] && grep -q "^DEFECTS FAIL" $(DEFECT_DEMO)/summary.txt; then \
	    echo "failed as it must  $(DEFECT_DEMO)/summary.txt"; grep -E "^(MISSED|DEFECTS)" $(DEFECT_DEMO)/summary.txt; \
	  else echo "FAIL  $(DEFECT_DEMO): the bad fault list was not caught (exit $$rc, $$missed missed)"; tail -n 20 $(DEFECT_DEMO)/run.log; exit 1; fi
