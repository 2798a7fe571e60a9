#!/usr/bin/env bash
# Checks run on every landing. Each step is one test; the last line counts them.
# The partition's flow (4 threads) and the partition's function and mutant
# checks run in the background beside the top's, which share the other cores.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name" >> "$results"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "fail $name" >> "$results"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

part_cores=${CI_PART_CORES:-5}
top_cores=${CI_TOP_CORES:-6}

# partition flow through placement, its early sign-off and the floorplan check
(
  step part-place make part-gplace
  step part-early make part-gplace-early
  step part-floorplan make part-gplace-floorplan
) > build/ci/flow.log 2>&1 &
flow=$!

# partition testbench and mutants
(
  step part-function signoff run signoff/ce_part.toml -j "$part_cores" --only lock,design,bench,mutants,coverage \
    --out build/ci/part_function
) > build/ci/part_function.log 2>&1 &
part=$!

step lock signoff lock
step top-function signoff run signoff/ce_top.toml -j "$top_cores" --only lock,design,bench,mutants,coverage \
  --out build/ci/top_function
step top-early make top-synth-early
step floorplan-bad-input sh tests/cases/check_floorplan_bad/run.sh
step cells-bad-input sh tests/cases/check_cells_bad/run.sh
step reset-sim-bad-input sh tests/cases/reset_sim_bad/run.sh
step scan-sim-bad-input sh tests/cases/scan_sim_bad/run.sh
step scan-check-bad-input sh tests/cases/scan_check_bad/run.sh
step shift-enable python3 tb/shift_enable_check.py
step shift-enable-bad-input sh tests/cases/shift_enable_bad/run.sh
step bist-status python3 tb/bist_status_check.py --work build/ci/bist_status
step bist-status-bad-input sh tests/cases/bist_status_bad/run.sh
step bist-fail python3 tb/bist_fail_check.py --work build/ci/bist_fail
step bist-fail-bad-input sh tests/cases/bist_fail_bad/run.sh
step release-bad-input sh tests/cases/release_bad/run.sh
step lanes-bench make bench-lanes LANES=3

wait "$part"
cat build/ci/part_function.log
wait "$flow"
cat build/ci/flow.log

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
grep '^fail ' "$results" | sed 's/^fail /failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
