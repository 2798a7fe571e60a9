#!/usr/bin/env bash
# Checks run on every landing. Each step is one test; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

cores=${CI_CORES:-8}

step lock signoff lock
step part-function signoff run signoff/ce_part.toml -j "$cores" --only lock,design,bench --out build/ci/part_function
step top-function signoff run signoff/ce_top.toml -j "$cores" --only lock,design,bench --out build/ci/top_function
step part-place make part-gplace
step part-early make part-gplace-early
step part-floorplan make part-gplace-floorplan
step floorplan-bad-input sh tests/cases/check_floorplan_bad/run.sh
step cells-bad-input sh tests/cases/check_cells_bad/run.sh
step reset-sim-bad-input sh tests/cases/reset_sim_bad/run.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
