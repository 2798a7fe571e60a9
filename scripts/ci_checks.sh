#!/usr/bin/env bash
# Checks run on every landing. Each step is one test; the last line counts them.
# The partition's flow runs in the background (4 threads) beside the function
# checks, which share the rest of the cores.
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

cores=${CI_CORES:-8}

# partition flow through placement, its early sign-off and the floorplan check
(
  step part-place make part-gplace
  step part-early make part-gplace-early
  step part-floorplan make part-gplace-floorplan
) > build/ci/flow.log 2>&1 &
flow=$!

step lock signoff lock
step part-function signoff run signoff/ce_part.toml -j "$cores" --only lock,design,bench --out build/ci/part_function
step top-function signoff run signoff/ce_top.toml -j "$cores" --only lock,design,bench --out build/ci/top_function
step top-early make top-synth-early
step floorplan-bad-input sh tests/cases/check_floorplan_bad/run.sh
step cells-bad-input sh tests/cases/check_cells_bad/run.sh
step reset-sim-bad-input sh tests/cases/reset_sim_bad/run.sh

wait "$flow"
cat build/ci/flow.log

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
grep '^fail ' "$results" | sed 's/^fail /failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
