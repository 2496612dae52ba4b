# Scan test program of each die: patterns, STIL, coverage report, digests

ATPG_BUILD = build/atpg
ATPG_LIB = $(ATPG_BUILD)/libatpgcore.so
# The project's flags alone, so that every machine builds the same core
ATPG_CFLAGS = -O2 -std=c11 -fPIC -pthread -shared
# A set repeats exactly at any thread count (CI compares two counts)
ATPG_THREADS ?= 8
ATPG_SEED = 1
ATPG_GENERATE = $(PYTHON) scripts/atpg/generate.py --threads $(ATPG_THREADS) --seed $(ATPG_SEED) --lib $(ATPG_LIB)
ATPG_MODELS = stuck transition
# Aborted stuck-at faults get a second PODEM pass at a higher limit. Transition faults do not: on
# the die that pass took 8 minutes for 0.2% of the sites. The transition run takes its redundant
# faults from the stuck-at run of the same die, whose fault list it reads.
ATPG_OPTIONS_stuck = --retry-backtracks 1000
ATPG_OPTIONS_transition = --retry-backtracks 0 --proof-words 32 --stuck-faults $(call program_dir,$(1))/stuck/faults.tsv.gz

# Dies: top level, partition level, period in ps, IDCODE, views folder
PROGRAM_DIES = rev3 grade
PROGRAM_rev3 = oce_top oce_part 943 0x3CE01F0F build/views
PROGRAM_grade = oce_top_1200 oce_part_1200 833 0x9CE01F0F build/views_1200
program_top = $(word 1,$(PROGRAM_$(1)))
program_part = $(word 2,$(PROGRAM_$(1)))
program_period = $(word 3,$(PROGRAM_$(1)))
program_idcode = $(word 4,$(PROGRAM_$(1)))
program_views = $(word 5,$(PROGRAM_$(1)))
program_dir = $(ATPG_BUILD)/$(1)
program_die_options = --top $(FLOW_BUILD)/$(call program_top,$(1))/final.v \
  --partition $(FLOW_BUILD)/$(call program_part,$(1))/final.v \
  --constraints flow/test/oce_top_capture.txt --setup flow/test/oce_top_setup.txt \
  --die $(call program_top,$(1)) --idcode $(call program_idcode,$(1)) --period-ps $(call program_period,$(1))

# The sustained workload's activity, from the sign-off runs of the die's levels, for the toggle rates
program_activity = $(SIGNOFF_BUILD)/$(call program_$(2),$(1))/activity/activity.tcl

$(ATPG_LIB): scripts/atpg/core.c
	@mkdir -p $(@D)
	gcc $(ATPG_CFLAGS) -o $@.new $< && mv $@.new $@

.PHONY: atpg-lib atpg-tests
atpg-lib: $(ATPG_LIB)

# The generator's own tests, each seen to fail on a spoiled copy of the generator. CI runs the
# core's test on fewer random graphs, and the model's on the partition's placement, since it has no
# final netlists.
ATPG_CORE_TEST_OPTIONS ?=
ATPG_MODEL_TEST_OPTIONS ?=
ATPG_SPOILS = xor:gen_logic capture:gen_logic hold:gen_gate launch:gen_logic
atpg-tests: $(ATPG_LIB)
	$(PYTHON) tests/atpg/test_core.py --lib $(ATPG_LIB) $(ATPG_CORE_TEST_OPTIONS)
	$(PYTHON) tests/atpg/test_core.py --lib $(ATPG_LIB) $(ATPG_CORE_TEST_OPTIONS) --spoil \
	  > $(ATPG_BUILD)/test_core_spoiled.log 2>&1; test $$? -eq 1 || { tail -n 5 $(ATPG_BUILD)/test_core_spoiled.log; exit 1; }
	@echo "the core's test failed on the spoiled core, as it must"
	$(PYTHON) tests/atpg/test_model.py $(ATPG_MODEL_TEST_OPTIONS)
	$(PYTHON) tests/atpg/run_tests.py
	@for spoil in $(ATPG_SPOILS); do \
	  $(PYTHON) tests/atpg/run_tests.py --spoil $${spoil%%:*} --cases $${spoil#*:} > $(ATPG_BUILD)/spoil_$${spoil%%:*}.log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "FAIL: the spoil $${spoil%%:*} gave exit $$status, not 1"; \
	    tail -n 5 $(ATPG_BUILD)/spoil_$${spoil%%:*}.log; exit 1; fi; \
	  echo "the generator's tests failed on the $${spoil%%:*} spoil, as they must: $$(grep -c '^FAIL' $(ATPG_BUILD)/spoil_$${spoil%%:*}.log) checks"; \
	done

# Chain listing of the die, written from its final layouts
$(ATPG_BUILD)/%/scan_chains.txt:
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --top-def $(FLOW_BUILD)/$(call program_top,$*)/final.def \
	  --partition-def $(FLOW_BUILD)/$(call program_part,$*)/final.def --idcode $(call program_idcode,$*) --out $@

# Both sets of one die and its report
.PHONY: program-rev3 program-grade
program-rev3 program-grade: program-%: $(ATPG_LIB)
	@rm -f $(call program_dir,$*)/scan_chains.txt
	$(MAKE) --no-print-directory $(call program_dir,$*)/scan_chains.txt
	$(foreach model,$(ATPG_MODELS),\
	  $(ATPG_GENERATE) $(call program_die_options,$*) --model $(model) $(call ATPG_OPTIONS_$(model),$*) \
	    --out $(call program_dir,$*)/$(model) \
	    > $(call program_dir,$*)/$(model).log 2>&1 || { tail -n 5 $(call program_dir,$*)/$(model).log; exit 1; };)
	workload=$$(test -f $(call program_activity,$*,part) && test -f $(call program_activity,$*,top) \
	  && $(PYTHON) scripts/atpg/workload_toggle.py --partition $(call program_activity,$*,part) \
	    --top $(call program_activity,$*,top) | awk '$$1 == "die" {print $$4}'); \
	$(PYTHON) scripts/atpg/report.py $(foreach model,$(ATPG_MODELS),$(call program_dir,$*)/$(model)/summary.json) \
	  $${workload:+--workload-toggle $$workload} --chain-length $$(awk '!/^#/ && $$2 != "-" {n[$$1]++} END {m = 0; for (c in n) if (n[c] > m) m = n[c]; print m}' $(call program_dir,$*)/scan_chains.txt) \
	  --setup-cycles $$(grep -c '^[01]' flow/test/oce_top_setup.txt) --out $(call program_dir,$*)/coverage.rpt
	$(foreach model,$(ATPG_MODELS),\
	  $(PYTHON) scripts/atpg/stil.py --patterns $(call program_dir,$*)/$(model)/patterns.txt.gz \
	    --chains $(call program_dir,$*)/scan_chains.txt --chain-format views --setup flow/test/oce_top_setup.txt \
	    --constraints flow/test/oce_top_capture.txt --ports $(FLOW_BUILD)/$(call program_top,$*)/final.v \
	    --out $(call program_dir,$*)/$(model)/program.stil.gz || exit 1;)

# Planning figures beside the program: the functional ports controllable and observed, as at the
# chip's level, and a macro bypass in test mode, which would change base layers. Each is a whole
# generator run whose patterns are not part of the program.
.PHONY: program-figures-rev3 program-figures-grade
program-figures-rev3 program-figures-grade: program-figures-%: $(ATPG_LIB)
	@mkdir -p $(call program_dir,$*)/figures
	$(foreach model,$(ATPG_MODELS),$(foreach figure,chip bypass,\
	  $(ATPG_GENERATE) $(call program_die_options,$*) --model $(model) $(call ATPG_OPTIONS_$(model),$*) --figure \
	    $(if $(filter chip,$(figure)),--io free,--macros bypass) --out $(call program_dir,$*)/figures/$(figure)_$(model) \
	    > $(call program_dir,$*)/figures/$(figure)_$(model).log 2>&1 \
	    || { tail -n 5 $(call program_dir,$*)/figures/$(figure)_$(model).log; exit 1; };))
	$(PYTHON) scripts/atpg/report.py $(foreach model,$(ATPG_MODELS),$(foreach figure,chip bypass,\
	  $(call program_dir,$*)/figures/$(figure)_$(model)/summary.json)) --chain-length 702 \
	  --out $(call program_dir,$*)/figures/coverage.rpt

# Pattern digests of the released programs, beside the layouts'
program_digest = $(DIGEST_DIR)/$(call program_top,$(1))_patterns.digest
program_digest_lines = for model in $(ATPG_MODELS); do \
	  printf '%s %s\n' $$model $$(sha256sum $(call program_dir,$(1))/$$model/patterns.txt.gz | cut -d' ' -f1); done
.PHONY: program-digest-write program-digest-check
program-digest-write:
	$(foreach die,$(PROGRAM_DIES),$(call program_digest_lines,$(die)) > $(call program_digest,$(die));)
program-digest-check:
	@status=0; \
	$(foreach die,$(PROGRAM_DIES),\
	  $(call program_digest_lines,$(die)) > $(call program_dir,$(die))/patterns.digest; \
	  if cmp -s $(call program_dir,$(die))/patterns.digest $(call program_digest,$(die)); then \
	    echo "pattern digests of $(die) match $(call program_digest,$(die))"; \
	  else echo "FAIL: pattern digests of $(die) differ from $(call program_digest,$(die))"; \
	    diff $(call program_digest,$(die)) $(call program_dir,$(die))/patterns.digest; status=1; fi;) \
	exit $$status

# The check on a bad input: a digest file with one pattern digest changed must not match
.PHONY: program-digest-bad
program-digest-bad:
	@mkdir -p $(ATPG_BUILD)/digest_bad
	awk 'NR == 1 {first = substr($$2, 1, 1); $$2 = (first == "0" ? "1" : "0") substr($$2, 2)} {print}' \
	  $(call program_digest,rev3) > $(ATPG_BUILD)/digest_bad/bad.digest
	! cmp -s $(ATPG_BUILD)/digest_bad/bad.digest $(call program_digest,rev3)
	! $(MAKE) --no-print-directory program-digest-check PROGRAM_DIES=rev3 DIGEST_DIR=$(ATPG_BUILD)/digest_bad \
	  program_digest='$$(DIGEST_DIR)/bad.digest' > $(ATPG_BUILD)/digest_bad/check.log 2>&1
	grep -q "^FAIL: pattern digests of rev3 differ" $(ATPG_BUILD)/digest_bad/check.log
	@echo "the pattern digest check failed on a changed digest, as it must"

# CI: the stuck-at generator with a pattern cap on the partition placement that CI builds, at one
# thread and at four (the two sets must be the same file), and its first patterns shifted through
# the partition's chains in the simulator
ATPG_CI = $(ATPG_BUILD)/ci
ATPG_CI_CAP = 256
ATPG_CI_SERIAL = 8
.PHONY: program-ci
program-ci: $(ATPG_LIB)
	@mkdir -p $(ATPG_CI)
	$(foreach threads,1 4,\
	  $(PYTHON) scripts/atpg/generate.py --lib $(ATPG_LIB) --seed $(ATPG_SEED) --threads $(threads) \
	    --top $(FLOW_BUILD)/oce_part/place.v --constraints flow/test/oce_part_capture.txt --model stuck \
	    --max-patterns $(ATPG_CI_CAP) --random-words 2 --die oce_part --out $(ATPG_CI)/threads_$(threads) \
	    > $(ATPG_CI)/threads_$(threads).log 2>&1 || { tail -n 5 $(ATPG_CI)/threads_$(threads).log; exit 1; };)
	@sha256sum $(ATPG_CI)/threads_1/patterns.txt.gz $(ATPG_CI)/threads_4/patterns.txt.gz
	cmp $(ATPG_CI)/threads_1/patterns.txt.gz $(ATPG_CI)/threads_4/patterns.txt.gz
	cmp $(ATPG_CI)/threads_1/faults.tsv.gz $(ATPG_CI)/threads_4/faults.tsv.gz
	$(MAKE) --no-print-directory -f tools/patterns_serial.mk patterns-serial-part PYTHON=$(PYTHON) \
	  SERIAL_BUILD=$(ATPG_CI)/serial SERIAL_PART_PATTERNS=$(ATPG_CI)/threads_1/patterns.txt.gz \
	  SERIAL_PART_ALONE=$(FLOW_BUILD)/oce_part/place.v SERIAL_PART_CHAINS=$(FLOW_BUILD)/oce_part/scan_chains.txt \
	  SERIAL_PART_COUNT=$(ATPG_CI_SERIAL)

# Proof of one die's program: every pattern of both sets through the STIL on the final netlists
# (TAP set-up, chain test and serial shift of all 32 chains), the STIL that the simulation read
# against the program's, the bad copies (a carrier's load bit inverted, an expected bit flipped),
# planted defects, and a sample of the undetectable classes proven outside the generator
PROOF_DEFECTS ?= 300
# A detected defect runs its first detecting pattern alone. The control rows, which plant nothing,
# and the defects of the other classes run the first PROOF_SPAN patterns: the parallel load costs
# seconds a pattern on the die, so whole sets stay with the serial runs.
PROOF_SPAN ?= 20
PROOF_JOBS ?= 8
PROOF_UNDETECTABLE ?= 200
program_patterns = $$(zcat $(call program_dir,$(1))/$(2)/patterns.txt.gz | awk '$$1 == "patterns" {print $$2; exit}')
program_serial = $(MAKE) --no-print-directory -f tools/patterns_serial.mk PYTHON=$(PYTHON) \
  SERIAL_TOP_NETLIST=$(FLOW_BUILD)/$(call program_top,$(1))/final.v \
  SERIAL_PART_NETLIST=$(FLOW_BUILD)/$(call program_part,$(1))/final.v \
  SERIAL_CHAINS=$(call program_dir,$(1))/scan_chains.txt SERIAL_IDCODE=$(patsubst 0x%,%,$(call program_idcode,$(1)))
program_defects = $(MAKE) --no-print-directory -f tools/patterns.mk PYTHON=$(PYTHON) PATTERN_DIE=$(1) PATTERN_MODEL=$(2) \
  PATTERN_SET=$(call program_dir,$(1))/$(2)/patterns.txt.gz PATTERN_CHAINS=$(call program_dir,$(1))/scan_chains.txt \
  PATTERN_RUN=$(call program_dir,$(1))/proof_$(2) DEFECT_COUNT=$(PROOF_DEFECTS) DEFECT_WINDOW=1 \
  DEFECT_SPAN=$(PROOF_SPAN) DEFECT_CHUNK=$(PROOF_SPAN) PATTERN_JOBS=$(PROOF_JOBS)
.PHONY: program-proof-rev3 program-proof-grade
program-proof-rev3 program-proof-grade: program-proof-%:
	$(foreach model,$(ATPG_MODELS),\
	  $(call program_serial,$*) patterns-serial SERIAL_PATTERNS=$(call program_dir,$*)/$(model)/patterns.txt.gz \
	    SERIAL_BUILD=$(call program_dir,$*)/proof_$(model) SERIAL_COUNT=$(call program_patterns,$*,$(model)) || exit 1; \
	  test "$$(zcat $(call program_dir,$*)/$(model)/program.stil.gz | sha256sum)" = \
	    "$$(zcat $(call program_dir,$*)/proof_$(model)/die/scan.stil.gz | sha256sum)" \
	    || { echo "FAIL: the simulated STIL of $(model) differs from the program's"; exit 1; }; \
	  rm -f $(call program_dir,$*)/proof_$(model)/die/vectors.txt;)
	$(call program_serial,$*) patterns-serial-bad SERIAL_PATTERNS=$(call program_dir,$*)/stuck/patterns.txt.gz \
	  SERIAL_BUILD=$(call program_dir,$*)/proof_bad SERIAL_COUNT=4
	$(MAKE) --no-print-directory program-defects-$*
	$(foreach model,$(ATPG_MODELS),\
	  $(PYTHON) tests/atpg/prove_undetectable.py --top $(FLOW_BUILD)/$(call program_top,$*)/final.v \
	    --partition $(FLOW_BUILD)/$(call program_part,$*)/final.v --faults $(call program_dir,$*)/$(model)/faults.tsv.gz \
	    --sample $(PROOF_UNDETECTABLE) --seed 1 --out $(call program_dir,$*)/proof_$(model)/undetectable \
	    || exit 1;)

# Planted defects of both sets of one die
.PHONY: program-defects-rev3 program-defects-grade
program-defects-rev3 program-defects-grade: program-defects-%:
	$(foreach model,$(ATPG_MODELS),$(call program_defects,$*,$(model)) defects-run || exit 1;)
