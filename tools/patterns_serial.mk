# Poppy command lines of the serial pattern simulation, run from the checkout's root

ifeq ($(origin sim_run),undefined)
include tools/sim.mk
endif

SERIAL_BUILD ?= build/patterns_serial
SERIAL_BENCH = tests/patterns/oce_pattern_serial_tb.sv
SERIAL_TOP = oce_pattern_serial_tb
SERIAL_CELL_DIR = $(SERIAL_BUILD)/cells
serial_cell_files = $(patsubst $(SIM_CELL_DIR)/%,$(SERIAL_CELL_DIR)/%,$(sim_cell_files))

# Kit cell models, by the rule of tools/sim.mk in this check's own folder
ifneq ($(SERIAL_CELL_DIR),$(SIM_CELL_DIR))
$(SERIAL_CELL_DIR)/.copied:
	@$(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(SERIAL_BUILD) $@
endif

# The 1.06 GHz die, revision 3. SERIAL_FILES is the design under test and may name instrumented
# copies of the netlists with their extra modules, whose plusargs go in SERIAL_PLUSARGS.
SERIAL_PATTERNS ?= build/atpg/rev3/stuck/patterns.txt.gz
SERIAL_TOP_NETLIST ?= build/flow/oce_top/final.v
SERIAL_PART_NETLIST ?= build/flow/oce_part/final.v
SERIAL_FILES ?= $(SERIAL_TOP_NETLIST) $(SERIAL_PART_NETLIST)
SERIAL_CHAINS ?= build/views/oce_top/oce_top_scan_chains.txt
SERIAL_IDCODE ?= 3CE01F0F
SERIAL_COUNT ?= 64
SERIAL_PLUSARGS ?=
SERIAL_SETUP = flow/test/oce_top_setup.txt
SERIAL_CONSTRAINTS = flow/test/oce_top_capture.txt

# The partition alone, with its own chain list from the flow
SERIAL_PART_PATTERNS ?= build/atpg/oce_part/stuck/patterns.txt.gz
SERIAL_PART_ALONE ?= build/flow/oce_part/final.v
SERIAL_PART_FILES ?= $(SERIAL_PART_ALONE)
SERIAL_PART_CHAINS ?= build/flow/oce_part/scan_chains.txt
SERIAL_PART_COUNT ?= 64
SERIAL_PART_PLUSARGS ?=
SERIAL_PART_CONSTRAINTS = flow/test/oce_part_capture.txt

# Each level: pattern file, STIL options, vector options, files, plusargs, carrier that a bad copy
# loads with the wrong value
serial_die_patterns = $(SERIAL_PATTERNS)
serial_die_stil = --chains $(SERIAL_CHAINS) --chain-format views --setup $(SERIAL_SETUP) \
  --constraints $(SERIAL_CONSTRAINTS) --ports $(SERIAL_TOP_NETLIST)
serial_die_vectors = --dut oce_top --captures $(SERIAL_COUNT) --constraints $(SERIAL_CONSTRAINTS) \
  --chains $(SERIAL_CHAINS) --chain-format views
serial_die_files = $(SERIAL_FILES)
serial_die_plusargs = +idcode=$(SERIAL_IDCODE) $(SERIAL_PLUSARGS)
serial_die_carrier = u_ref_store.bist_mode_q
serial_die_count = $(SERIAL_COUNT)

serial_part_patterns = $(SERIAL_PART_PATTERNS)
serial_part_stil = --chains $(SERIAL_PART_CHAINS) --chain-format flow --constraints $(SERIAL_PART_CONSTRAINTS) \
  --ports $(SERIAL_PART_ALONE)
serial_part_vectors = --dut oce_part --captures $(SERIAL_PART_COUNT) --constraints $(SERIAL_PART_CONSTRAINTS) \
  --chains $(SERIAL_PART_CHAINS) --chain-format flow
serial_part_files = $(SERIAL_PART_FILES)
serial_part_plusargs = $(SERIAL_PART_PLUSARGS)
serial_part_carrier = bist_mode_q
serial_part_count = $(SERIAL_PART_COUNT)

# Inputs must exist: a missing pattern file, netlist or listing fails the check
serial_inputs = $(serial_$(1)_patterns) $(word 2,$(serial_$(1)_stil)) $(filter %.v,$(serial_$(1)_files))
define serial_check_inputs
	@for file in $(call serial_inputs,$(1)); do \
	  test -s $$file || { echo "FAIL: no $$file"; exit 1; }; \
	done
endef

# STIL of a whole pattern file: $(1) level, $(2) pattern file, $(3) folder, $(4) more options
define serial_stil
	@mkdir -p $(3)
	$(PYTHON) scripts/atpg/stil.py --patterns $(2) $(serial_$(1)_stil) $(4) --out $(3)/scan.stil.gz
endef

# Cycle vectors of the first patterns, the bench's include and its file list: $(1) level, $(2) folder
define serial_vectors
	$(PYTHON) tests/patterns/stil_vectors.py --stil $(2)/scan.stil.gz --out $(2)/vectors.txt \
	  --include $(2)/oce_pattern_serial.svh $(serial_$(1)_vectors)
	$(call sim_file_list,$(2)/files.f,$(SERIAL_BENCH) $(serial_$(1)_files) $(SIM_MACRO_MODELS) $(serial_cell_files) -I $(2))
endef

# The run, timed from the simulator's start to its end
serial_run = start=$$(date +%s); \
  $(call sim_run,$(2)/files.f,$(SERIAL_TOP),-nospecify +vectors=$(2)/vectors.txt $(serial_$(1)_plusargs) $(3),$(2)/serial.log); \
  grep -E "^(IDCODE|cycles|constrained)" $(2)/serial.log | sed 's/^/  /'; \
  echo "  simulated in $$(($$(date +%s) - start)) s"

.PHONY: patterns-serial-stil patterns-serial patterns-serial-part-stil patterns-serial-part
patterns-serial-stil:
	$(call serial_check_inputs,die)
	$(call serial_stil,die,$(SERIAL_PATTERNS),$(SERIAL_BUILD)/die)

patterns-serial: patterns-serial-stil $(SERIAL_CELL_DIR)/.copied
	$(call serial_vectors,die,$(SERIAL_BUILD)/die)
	@misses=""; $(call serial_run,die,$(SERIAL_BUILD)/die); $(sim_verdict)

patterns-serial-part-stil:
	$(call serial_check_inputs,part)
	$(call serial_stil,part,$(SERIAL_PART_PATTERNS),$(SERIAL_BUILD)/part)

patterns-serial-part: patterns-serial-part-stil $(SERIAL_CELL_DIR)/.copied
	$(call serial_vectors,part,$(SERIAL_BUILD)/part)
	@misses=""; $(call serial_run,part,$(SERIAL_BUILD)/part); $(sim_verdict)

# Bad copies of a pattern file, each of which must fail: pattern 0 with the load bit of one
# carrier inverted, which the constraint check must catch after the load, and pattern 0 with its
# first expected bit that is not X flipped, which must give exactly one scan_out mismatch (the
# run counts all). On the die the good program also runs against the IDCODE of revision 2.
SERIAL_WRONG_IDCODE = 2CE01F0F
SERIAL_CARRIER_MESSAGE = CONSTRAINT after the load of pattern_0: $(subst .,\.,$(serial_$(1)_carrier))
SERIAL_EXPECT_MESSAGE = MISMATCH cycle [0-9]+ \((pattern_1|unload), load_unload\) scan_out\[[0-9]+\]: expected [01], got [01]
SERIAL_IDCODE_MESSAGE = IDCODE 0x[0-9a-f]{8} read on tdo, expected 0x$(shell echo $(SERIAL_WRONG_IDCODE) | tr A-F a-f)

# $(1) level, $(2) folder: the two spoiled pattern files
define serial_spoil
	@mkdir -p $(2)/bad_carrier $(2)/bad_expect
	@zcat $(serial_$(1)_patterns) > $(2)/source.txt
	@awk -v carrier='$(serial_$(1)_carrier)' ' \
	  $$1 == "flop" && index($$3, carrier) == 1 && target == "" { target = $$2 + 1; name = $$3 } \
	  $$1 == "load" && $$2 == 0 && target != "" { \
	    bit = substr($$3, target, 1); $$3 = substr($$3, 1, target - 1) (bit == "0" ? "1" : "0") substr($$3, target + 1); flips++ } \
	  { print } \
	  END { if (flips != 1) exit 1; print "bad input: pattern 0 loads flop " (target - 1) " (" name ") with QN " (bit == "0" ? 1 : 0) > "/dev/stderr" }' \
	  $(2)/source.txt > $(2)/bad_carrier/patterns.txt || { echo "FAIL: no carrier $(serial_$(1)_carrier) in pattern 0"; exit 1; }
	@awk ' \
	  $$1 == "flop" { names[$$2] = $$3 } \
	  $$1 == "expect" && $$2 == 0 { \
	    at = match($$3, /[01]/); bit = substr($$3, at, 1); $$3 = substr($$3, 1, at - 1) (bit == "0" ? "1" : "0") substr($$3, at + 1); flips++ } \
	  { print } \
	  END { if (flips != 1 || at == 0) exit 1; print "bad input: pattern 0 expects QN " (bit == "0" ? 1 : 0) " of flop " (at - 1) " (" names[at - 1] ")" > "/dev/stderr" }' \
	  $(2)/source.txt > $(2)/bad_expect/patterns.txt || { echo "FAIL: pattern 0 expects no bit"; exit 1; }
	@rm -f $(2)/source.txt $(2)/bad_carrier/patterns.txt.gz $(2)/bad_expect/patterns.txt.gz
	@gzip $(2)/bad_carrier/patterns.txt $(2)/bad_expect/patterns.txt
endef

# $(1) level, $(2) folder: both bad copies through the STIL, the vectors and the bench
define serial_bad_runs
	$(call serial_spoil,$(1),$(2))
	$(call serial_stil,$(1),$(2)/bad_carrier/patterns.txt.gz,$(2)/bad_carrier,--first $(serial_$(1)_count))
	$(call serial_vectors,$(1),$(2)/bad_carrier)
	$(call serial_stil,$(1),$(2)/bad_expect/patterns.txt.gz,$(2)/bad_expect,--first $(serial_$(1)_count))
	$(call serial_vectors,$(1),$(2)/bad_expect)
	@misses=""; \
	$(call sim_run_bad,$(2)/bad_carrier/files.f,$(SERIAL_TOP),-nospecify +vectors=$(2)/bad_carrier/vectors.txt $(serial_$(1)_plusargs),$(2)/bad_carrier/serial.log,$(SERIAL_CARRIER_MESSAGE)); \
	$(call sim_run_bad,$(2)/bad_expect/files.f,$(SERIAL_TOP),-nospecify +count_all +vectors=$(2)/bad_expect/vectors.txt $(serial_$(1)_plusargs),$(2)/bad_expect/serial.log,$(SERIAL_EXPECT_MESSAGE)); \
	if grep -qE "^cycles .* mismatches 1$$" $(2)/bad_expect/serial.log && grep -qE "failures 0$$" $(2)/bad_expect/serial.log; then \
	  echo "  its one failure is the flipped bit"; \
	else echo "FAIL  $(2)/bad_expect/serial.log: more failures than the flipped bit"; grep -E "^(cycles|constrained)" $(2)/bad_expect/serial.log; \
	  misses="$$misses $(2)/bad_expect/serial.log"; fi; \
	$(3) \
	$(sim_verdict)
endef

serial_idcode_run = $(call sim_run_bad,$(SERIAL_BUILD)/die/files.f,$(SERIAL_TOP),-nospecify +vectors=$(SERIAL_BUILD)/die/vectors.txt \
  +idcode=$(SERIAL_WRONG_IDCODE) $(SERIAL_PLUSARGS),$(SERIAL_BUILD)/die/bad_idcode.log,$(SERIAL_IDCODE_MESSAGE));

.PHONY: patterns-serial-bad patterns-serial-part-bad
patterns-serial-bad: patterns-serial
	$(call serial_check_inputs,die)
	$(call serial_bad_runs,die,$(SERIAL_BUILD)/die,$(serial_idcode_run))

patterns-serial-part-bad: patterns-serial-part
	$(call serial_check_inputs,part)
	$(call serial_bad_runs,part,$(SERIAL_BUILD)/part,)
