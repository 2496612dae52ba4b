# Ontario-CE build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_BUILD ?= build/signoff
LEVELS = oce_part oce_top

include tools/tools.mk
include tools/sim.mk
include tools/patterns_serial.mk
include tools/patterns.mk
include flow/test/program.mk

.PHONY: all synth place views vectors function trial-1200 early check latency ci signoff final-checks clean

all: place

# Flow, both levels
synth: part-synth top-synth
place: part-place top-place

# Expected values of the bench
vectors:
	$(PYTHON) model/make_vectors.py

# Function checks of the sign-off command, and of the 1.2 GHz grade's configurations
function:
	$(SIGNOFF) run signoff/oce_part.toml --only lock,design,bench,coverage --out $(SIGNOFF_BUILD)/oce_part.function
	$(SIGNOFF) run signoff/oce_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/oce_top.function
	$(SIGNOFF) run signoff/oce_part_1200.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/oce_part_1200.function
	$(SIGNOFF) run signoff/oce_top_1200.toml --only lock,design,bench --out $(SIGNOFF_BUILD)/oce_top_1200.function

# First look at the 1.2 GHz grade: the partition placed at 833 ps with its timing by mode, its
# named paths and area budget, and the top's first synthesis by region. The top's partitions are
# timed by the 1.06 GHz partition's slow view until the grade's partition is routed.
trial-1200:
	$(MAKE) part1200-place part1200-timing-modes part1200-named-paths part1200-picture part1200-check part1200-eqcheck
	$(MAKE) part-place part-named-paths
	$(MAKE) part-abstract
	$(MAKE) top1200-synth-regions REGIONS_PARTITION_LIB=$(abspath $(FLOW_BUILD)/oce_part/oce_part_ss.lib)
	$(MAKE) top-synth-regions

# Constraints on the placed partition and the synthesized top
early: part-place top-synth part1200-place top1200-synth
	$(SIGNOFF) run signoff/oce_part.toml --early $(FLOW_BUILD)/oce_part/place.def --out $(SIGNOFF_BUILD)/oce_part.early
	$(SIGNOFF) run signoff/oce_top.toml --early $(FLOW_BUILD)/oce_top/synth.v --out $(SIGNOFF_BUILD)/oce_top.early
	$(SIGNOFF) run signoff/oce_part_1200.toml --early $(FLOW_BUILD)/oce_part_1200/place.def --out $(SIGNOFF_BUILD)/oce_part_1200.early
	$(SIGNOFF) run signoff/oce_top_1200.toml --early $(FLOW_BUILD)/oce_top_1200/synth.v --out $(SIGNOFF_BUILD)/oce_top_1200.early

# Floorplan and scan targets of the placed partition
check: part-check

# Decision in to statistics written
latency:
	$(PYTHON) scripts/measure_decision_latency.py

# Continuous integration
ci:
	bash scripts/ci.sh

# Whole sign-off of both levels of both dies, then the project's own checks on the final layouts,
# the tapeout digests among them.
# One whole run at a time: two side by side with other jobs ran out of memory (run r15).
GRADE_LEVELS = oce_part_1200 oce_top_1200
signoff: part-gds part-abstract top-gds part1200-gds part1200-abstract top1200-gds
	$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(SIGNOFF) run signoff/$(level).toml --out $(SIGNOFF_BUILD)/$(level) &&) true
	$(MAKE) final-checks
	$(MAKE) test-program

# Test programs of both released dies from their final netlists, their digests and their proof,
# then the generator's own tests
.PHONY: test-program
test-program:
	$(MAKE) program-rev3 program-grade
	$(MAKE) program-digest-check program-digest-bad
	$(MAKE) program-proof-rev3 program-proof-grade
	$(MAKE) atpg-tests

# Own checks of the targets that the sign-off command does not measure: those of each die on its
# final layouts and netlists, then the unit benches, the bad inputs of the benches and the digests
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
final-checks: latency final-checks-1060 final-checks-1200
	$(MAKE) bist-start-unit mbist-unit tap-unit tap-unit-fail-demo bench-deadline-demo bench-idcode-wrong abort-unit abort-unit-bad bench-abort
	$(MAKE) mbist-abort mbist-abort-fail-demo bench-fetch bench-fetch-fail-demo bench-counts bench-counts-fail-demo
	$(MAKE) digest-check digest-check-bad

# One die's checks: its partition and top levels, their make prefixes, the top's design file,
# and the suffix of the checks' folders
define die_checks
	$(PYTHON) scripts/vt_share.py $(FLOW_BUILD)/$(1)/final.def
	$(PYTHON) scripts/vt_share.py $(FLOW_BUILD)/$(2)/final.def
	$(PYTHON) scripts/hold_share.py $(FLOW_BUILD)/$(1)/final.def --lef $(CELL_LEFS)
	$(PYTHON) scripts/hold_share.py $(FLOW_BUILD)/$(2)/final.def --lef $(CELL_LEFS)
	$(MAKE) $(4)-flat-timing $(4)-flat-compare-bad FLAT_PART_RUN=$(SIGNOFF_BUILD)/$(1) FLAT_TOP_RUN=$(SIGNOFF_BUILD)/$(2)
	$(MAKE) $(3)-check $(3)-check-spare-bad CHECK_DEF=$(FLOW_BUILD)/$(1)/final.def
	$(MAKE) $(4)-check $(4)-check-spare-bad CHECK_DEF=$(FLOW_BUILD)/$(2)/final.def
	$(MAKE) scan-sim SCAN_STAGE=final SCAN_BUILD=build/scansim$(6) SCAN_TOP_NETLIST=build/scansim$(6)/final/$(2).v \
	  SCAN_PART_NETLIST=build/scansim$(6)/final/$(1).v SCAN_TOP_CHAINS=$(FLOW_BUILD)/$(2)/scan_chains.txt \
	  SCAN_PART_CHAINS=$(FLOW_BUILD)/$(1)/scan_chains.txt
	$(MAKE) simchecks-netlist SIM_BUILD=build/simchecks_final$(6) SIM_DESIGN=$(5) XPROP_LIST=tests/xprop/control_outputs_stitched.txt \
	  TOP_NETLIST=build/scansim$(6)/final/$(2).v PART_NETLIST=build/scansim$(6)/final/$(1).v
	$(MAKE) bench-four-state BENCH_DESIGN=$(5) BENCH_FOUR_STATE=build/bench_four_state$(6)
endef

# Layer use of the grade top's links across the south channel: east-west wire over 1 um on M4
# and M6 alone, and the check failing when M6 is left out of the allowed layers
LINK_LEVEL = oce_top_1200
LINK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_BUILD)/oce_part_1200/oce_part.lef
LINK_LAYERS_RUN = $(DIGEST_PYTHON) scripts/link_layers.py $(FLOW_BUILD)/$(LINK_LEVEL)/final.def --lef $(LINK_LEFS)
.PHONY: link-layers
link-layers:
	@mkdir -p build/links
	$(LINK_LAYERS_RUN) --require-layers M4,M6 --png build/links/$(LINK_LEVEL).png > build/links/$(LINK_LEVEL).txt; \
	  status=$$?; cat build/links/$(LINK_LEVEL).txt; exit $$status
	! $(LINK_LAYERS_RUN) --require-layers M4 > build/links/$(LINK_LEVEL)_bad.txt
	grep -q "^layers: FAIL, [0-9]* east-west link wires .* outside M4$$" build/links/$(LINK_LEVEL)_bad.txt
	@echo "the layer check failed with M6 left out, as it must:"
	@grep "^layers: FAIL" build/links/$(LINK_LEVEL)_bad.txt

.PHONY: final-checks-1060 final-checks-1200
final-checks-1060:
	$(call die_checks,oce_part,oce_top,part,top,designs/oce_top.json,)

final-checks-1200:
	$(call die_checks,oce_part_1200,oce_top_1200,part1200,top1200,designs/oce_top_1200.json,_1200)
	$(MAKE) link-layers

# Hand-off views, from the final layouts and from the netlists and parasitics of their sign-off runs
VIEWS_BUILD ?= build/views
VIEWS_RUN ?=
define copy_views
mkdir -p $(3)/$(1)/sdc
cp $(FLOW_BUILD)/$(2)/final.gds $(3)/$(1)/$(1).gds
cp $(SIGNOFF_BUILD)/$(2)/layout/final.v $(3)/$(1)/$(1).v
cp $(FLOW_BUILD)/$(2)/$(1).lef $(FLOW_BUILD)/$(2)/$(1)_*.lib $(3)/$(1)/
for spef in $(SIGNOFF_BUILD)/$(2)/parasitics/*.spef; do cp $$spef $(3)/$(1)/$(1)_$$(basename $$spef .spef | tr A-Z a-z).spef; done
files=$$($(PYTHON) scripts/views_manifest.py --sdc-files signoff/$(2).toml --level $(1) --flow $(FLOW_BUILD)) && cp $$files $(3)/$(1)/sdc/

endef

# One die's views: its partition's and its top's layouts, its views folder and its IDCODE, which
# heads its chain listing
define die_views
$(call copy_views,oce_part,$(1),$(3))
$(call copy_views,oce_top,$(2),$(3))
$(PYTHON) scripts/scan_chains.py --top-def $(FLOW_BUILD)/$(2)/final.def --partition-def $(FLOW_BUILD)/$(1)/final.def \
  --idcode $(4) --out $(3)/oce_top/oce_top_scan_chains.txt

endef

# A released die's test program in its views (make program-rev3 and program-grade build them)
define program_views
@for file in $(foreach model,$(ATPG_MODELS),$(ATPG_BUILD)/$(1)/$(model)/program.stil.gz) $(ATPG_BUILD)/$(1)/coverage.rpt; do \
  test -s $$file || { echo "FAIL: no $$file (make program-$(1))"; exit 1; }; done
mkdir -p $(2)/test_program
$(foreach model,$(ATPG_MODELS),cp $(ATPG_BUILD)/$(1)/$(model)/program.stil.gz $(2)/test_program/oce_top_$(model).stil.gz;)
cp $(ATPG_BUILD)/$(1)/coverage.rpt $(2)/test_program/oce_top_test_coverage.rpt

endef

# Views of both dies, the 1.06 GHz die at revision 3 and the 1.2 GHz grade at version 9, each with
# its test program, in a folder of its own
VIEWS_BUILD_1200 ?= build/views_1200
views_manifest = $(PYTHON) scripts/views_manifest.py --views $(1) --flow $(FLOW_BUILD) --signoff $(SIGNOFF_BUILD) \
  --layout oce_part=$(2) --layout oce_top=$(3) --scan-chains oce_top --run "$(VIEWS_RUN)" $(LEVELS)
views:
	$(MAKE) $(foreach level,part top part1200 top1200,$(level)-view-gds $(level)-abstract $(level)-view-sdc)
	rm -rf $(VIEWS_BUILD) $(VIEWS_BUILD_1200)
	$(call die_views,oce_part,oce_top,$(VIEWS_BUILD),0x3CE01F0F)
	$(call die_views,oce_part_1200,oce_top_1200,$(VIEWS_BUILD_1200),0x9CE01F0F)
	$(MAKE) part-view-check top-view-check VIEWS_BUILD=$(VIEWS_BUILD)
	$(MAKE) part1200-view-check top1200-view-check VIEWS_BUILD=$(VIEWS_BUILD_1200)
	$(call program_views,rev3,$(VIEWS_BUILD))
	$(call program_views,grade,$(VIEWS_BUILD_1200))
	$(call views_manifest,$(VIEWS_BUILD),oce_part,oce_top) --test-program $(ATPG_BUILD)/rev3
	$(call views_manifest,$(VIEWS_BUILD_1200),oce_part_1200,oce_top_1200) --test-program $(ATPG_BUILD)/grade

# Tapeout digest
# Each level's cell places and GDS base layers, written at tapeout into tapeout/ and
# checked against every later build of the same release
DIGEST_LEVELS ?= $(LEVELS) $(GRADE_LEVELS)
DIGEST_LAYOUTS ?= $(FLOW_BUILD)
DIGEST_DIR ?= tapeout
DIGEST_WORK ?= build/digest
DIGEST_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
DIGEST_ALL_LAYERS =
digest_layout = $(DIGEST_LAYOUTS)/$(or $(DIGEST_LAYOUT_$(1)),$(1))
DIGEST = $(DIGEST_PYTHON) scripts/layout_digest.py --level $* --def $(call digest_layout,$*)/final.def \
  --gds $(call digest_layout,$*)/final.gds $(if $(filter $*,$(DIGEST_ALL_LAYERS)),--all-layers)
.PHONY: digest-write digest-check digest-check-bad
digest-write: $(addprefix digest-write-,$(DIGEST_LEVELS))
digest-check: $(addprefix digest-check-,$(DIGEST_LEVELS))
digest-check-bad: $(addprefix digest-bad-,$(DIGEST_LEVELS))
digest-write-%:
	@mkdir -p $(DIGEST_DIR)
	$(DIGEST) --write $(DIGEST_DIR)/$*.digest
digest-check-%:
	$(DIGEST) --check $(DIGEST_DIR)/$*.digest

# The check must fail on a copy of the DEF with one logic cell moved by one site.
digest-bad-%:
	@mkdir -p $(DIGEST_WORK)/$*
	$(DIGEST) --write $(DIGEST_WORK)/$*/good.digest
	awk '/^ROW / && !step {step = $$12} /^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && !moved && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && / \+ PLACED \( / { \
	    for (i = 4; i < NF; i++) if ($$i == "PLACED") {$$(i + 2) += step; moved = $$2; break}} \
	  {print} END {print moved > "$(DIGEST_WORK)/$*/moved.txt"}' $(call digest_layout,$*)/final.def > $(DIGEST_WORK)/$*/moved.def
	test -s $(DIGEST_WORK)/$*/moved.txt
	! $(DIGEST_PYTHON) scripts/layout_digest.py --level $* --def $(DIGEST_WORK)/$*/moved.def --gds $(call digest_layout,$*)/final.gds \
	  --check $(DIGEST_WORK)/$*/good.digest > $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS cell records differ in x band" $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS cell records differ in y band" $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS sorted cell records differ" $(DIGEST_WORK)/$*/moved.log
	! grep -q "^DIFFERS \(count of\|base layer\)" $(DIGEST_WORK)/$*/moved.log
	@echo "digest check failed on $$(cat $(DIGEST_WORK)/$*/moved.txt) moved by one site, as it must:"
	@cat $(DIGEST_WORK)/$*/moved.log

clean:
	rm -rf build/flow build/signoff build/simchecks
