#!/bin/bash
# Continuous integration steps, each counted; exits non-zero if any failed
cd "$(dirname "$0")/.." || exit 2
mkdir -p build/ci

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# The sign-off command prints its verdict last; PARTIAL and OPEN exit 0
verdict() {
  local log=$1
  shift
  "$@" > "$log.full" 2>&1
  local status=$?
  tail -n 40 "$log.full"
  [ $status -eq 0 ] && ! tail -n 1 "$log.full" | grep -q -E 'SIGNOFF (FAIL|ERROR)'
}

# Function checks
step part_function verdict build/ci/part_function \
  signoff run signoff/oce_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/oce_part.function
step top_function verdict build/ci/top_function \
  signoff run signoff/oce_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/oce_top.function

# Function checks of the 1.2 GHz grade: its IDCODE and the testbench at 833 ps
step part_1200_function verdict build/ci/part_1200_function \
  signoff run signoff/oce_part_1200.toml --only lock,design,bench --out build/ci/signoff/oce_part_1200.function
step top_1200_function verdict build/ci/top_1200_function \
  signoff run signoff/oce_top_1200.toml --only lock,design,bench --out build/ci/signoff/oce_top_1200.function
step bench_idcode_wrong make bench-idcode-wrong

# Own simulations
step decision_latency python3 scripts/measure_decision_latency.py
step reset_and_mbist make simchecks
step bist_start_unit make bist-start-unit
step mbist_unit make mbist-unit
step abort_unit make abort-unit
step abort_unit_bad make abort-unit-bad
step bench_abort make bench-abort
step tap_unit make tap-unit
step tap_unit_fail_demo make tap-unit-fail-demo
step mbist_abort make mbist-abort
step mbist_abort_fail_demo make mbist-abort-fail-demo
step bench_fetch make bench-fetch
step bench_fetch_fail_demo make bench-fetch-fail-demo
step bench_counts make bench-counts
step bench_counts_fail_demo make bench-counts-fail-demo
step bench_four_state make bench-four-state
step bench_deadline_demo make bench-deadline-demo

# Partition flow through global placement, with its gate on endpoints,
# constraints, macros and supplies
step part_place make part-place
step part_equivalence make part-equivalence
step part_floorplan make part-check
step part_floorplan_bad make part-check-bad
step part_floorplan_spare_bad make part-check-spare-bad

# The test-pattern generator: its own tests with their spoiled copies, then the stuck-at
# generator with a pattern cap on this placement at one thread and at four, and its first
# patterns shifted through the partition's chains
step atpg_tests make atpg-tests ATPG_CORE_TEST_OPTIONS="--graphs 12 --large 1" ATPG_MODEL_TEST_OPTIONS=--placed-only
step program_ci make program-ci

# Constraints at both levels
step part_early verdict build/ci/part_early \
  signoff run signoff/oce_part.toml --early build/flow/oce_part/place.def --out build/ci/signoff/oce_part.early
step top_synth make top-synth
step top_early verdict build/ci/top_early \
  signoff run signoff/oce_top.toml --early build/flow/oce_top/synth.v --out build/ci/signoff/oce_top.early

# The 1.2 GHz grade: its partition placed in the fixed outline and held to the area budget, and
# the constraints of both its levels
step part_1200_place make part1200-place
step part_1200_floorplan make part1200-check
step part_1200_floorplan_bad make part1200-check-bad
step part_1200_early verdict build/ci/part_1200_early \
  signoff run signoff/oce_part_1200.toml --early build/flow/oce_part_1200/place.def --out build/ci/signoff/oce_part_1200.early
step top_1200_synth make top1200-synth
step top_1200_early verdict build/ci/top_1200_early \
  signoff run signoff/oce_top_1200.toml --early build/flow/oce_top_1200/synth.v --out build/ci/signoff/oce_top_1200.early

echo
[ $failed -gt 0 ] && echo "failed: ${failed_steps[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
