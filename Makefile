# Ontario-CE build

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_BUILD ?= build/signoff
LEVELS = oce_part oce_top

include tools/tools.mk
include tools/sim.mk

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

# Whole sign-off of both levels, then the project's own checks on the final layouts, the
# tapeout digest among them
# One whole run at a time: two side by side with other jobs ran out of memory (run r15).
signoff: part-gds part-abstract top-gds
	$(SIGNOFF) run signoff/oce_part.toml --out $(SIGNOFF_BUILD)/oce_part
	$(SIGNOFF) run signoff/oce_top.toml --out $(SIGNOFF_BUILD)/oce_top
	$(MAKE) final-checks

# Own checks of the targets that the sign-off command does not measure
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
final-checks: latency
	$(PYTHON) scripts/vt_share.py $(FLOW_BUILD)/oce_part/final.def
	$(PYTHON) scripts/vt_share.py $(FLOW_BUILD)/oce_top/final.def
	$(PYTHON) scripts/hold_share.py $(FLOW_BUILD)/oce_part/final.def --lef $(CELL_LEFS)
	$(PYTHON) scripts/hold_share.py $(FLOW_BUILD)/oce_top/final.def --lef $(CELL_LEFS)
	$(MAKE) top-flat-timing top-flat-compare-bad FLAT_PART_RUN=$(SIGNOFF_BUILD)/oce_part FLAT_TOP_RUN=$(SIGNOFF_BUILD)/oce_top
	$(MAKE) part-check CHECK_DEF=$(FLOW_BUILD)/oce_part/final.def
	$(MAKE) top-check CHECK_DEF=$(FLOW_BUILD)/oce_top/final.def
	$(MAKE) scan-sim SCAN_STAGE=final
	$(MAKE) simchecks-netlist SIM_BUILD=build/simchecks_final XPROP_LIST=tests/xprop/control_outputs_stitched.txt \
	  TOP_NETLIST=build/scansim/final/oce_top.v PART_NETLIST=build/scansim/final/oce_part.v
	$(MAKE) bist-start-unit mbist-unit tap-unit bench-four-state bench-deadline-demo bench-idcode-wrong
	$(MAKE) part-check-spare-bad CHECK_DEF=$(FLOW_BUILD)/oce_part/final.def
	$(MAKE) top-check-spare-bad CHECK_DEF=$(FLOW_BUILD)/oce_top/final.def
	$(MAKE) digest-check digest-check-bad

# Hand-off views, from the final layouts and from the netlists and parasitics of their sign-off runs
VIEWS_BUILD ?= build/views
VIEWS_RUN ?=
define copy_views
mkdir -p $(VIEWS_BUILD)/$(1)/sdc
cp $(FLOW_BUILD)/$(1)/final.gds $(VIEWS_BUILD)/$(1)/$(1).gds
cp $(SIGNOFF_BUILD)/$(1)/layout/final.v $(VIEWS_BUILD)/$(1)/$(1).v
cp $(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_*.lib $(VIEWS_BUILD)/$(1)/
for spef in $(SIGNOFF_BUILD)/$(1)/parasitics/*.spef; do cp $$spef $(VIEWS_BUILD)/$(1)/$(1)_$$(basename $$spef .spef | tr A-Z a-z).spef; done
files=$$($(PYTHON) scripts/views_manifest.py --sdc-files signoff/$(1).toml --level $(1) --flow $(FLOW_BUILD)) && cp $$files $(VIEWS_BUILD)/$(1)/sdc/

endef

views:
	$(MAKE) $(foreach level,part top,$(level)-view-gds $(level)-abstract $(level)-view-sdc)
	rm -rf $(VIEWS_BUILD)
	$(foreach level,$(LEVELS),$(call copy_views,$(level)))
	$(PYTHON) scripts/scan_chains.py --top-def $(FLOW_BUILD)/oce_top/final.def \
	  --partition-def $(FLOW_BUILD)/oce_part/final.def --out $(VIEWS_BUILD)/oce_top/oce_top_scan_chains.txt
	$(MAKE) part-view-check top-view-check VIEWS_BUILD=$(VIEWS_BUILD)
	$(PYTHON) scripts/views_manifest.py --views $(VIEWS_BUILD) --flow $(FLOW_BUILD) --signoff $(SIGNOFF_BUILD) \
	  $(foreach level,$(LEVELS),--layout $(level)=$(level)) --scan-chains oce_top --run "$(VIEWS_RUN)" $(LEVELS)

# Tapeout digest
# Each level's cell places and GDS base layers, written at tapeout into tapeout/ and
# checked against every later build of the same release
DIGEST_LEVELS ?= $(LEVELS)
DIGEST_LAYOUTS ?= $(FLOW_BUILD)
DIGEST_DIR ?= tapeout
DIGEST_WORK ?= build/digest
DIGEST_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
DIGEST = $(DIGEST_PYTHON) scripts/layout_digest.py --level $* --def $(DIGEST_LAYOUTS)/$*/final.def \
  --gds $(DIGEST_LAYOUTS)/$*/final.gds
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
	  {print} END {print moved > "$(DIGEST_WORK)/$*/moved.txt"}' $(DIGEST_LAYOUTS)/$*/final.def > $(DIGEST_WORK)/$*/moved.def
	test -s $(DIGEST_WORK)/$*/moved.txt
	! $(DIGEST_PYTHON) scripts/layout_digest.py --level $* --def $(DIGEST_WORK)/$*/moved.def --gds $(DIGEST_LAYOUTS)/$*/final.gds \
	  --check $(DIGEST_WORK)/$*/good.digest > $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS cell records differ in x band" $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS cell records differ in y band" $(DIGEST_WORK)/$*/moved.log
	grep -q "^DIFFERS sorted cell records differ" $(DIGEST_WORK)/$*/moved.log
	! grep -q "^DIFFERS \(count of\|base layer\)" $(DIGEST_WORK)/$*/moved.log
	@echo "digest check failed on $$(cat $(DIGEST_WORK)/$*/moved.txt) moved by one site, as it must:"
	@cat $(DIGEST_WORK)/$*/moved.log

clean:
	rm -rf build/flow build/signoff build/simchecks
