#!/usr/bin/env bash
# Every level through routing to GDS (the partition first, then its views
# from the routed database, then the top), flat timing across the hierarchy,
# the project's own checks, and the sign-off command at both levels.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff_all
results=build/signoff_all/results.txt
: > "$results"
cores=${SIGNOFF_CORES:-8}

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

# flows
# The partition comes from its release (release/ce_part) when that was made
# from the sources as they are, and from its whole flow otherwise, or always
# with SIGNOFF_PART_REBUILD=1. Its synthesis runs either way, since its
# sign-off reads the synthesised netlist. The final views follow the newest
# database, which make sees only in a new run.
if [ "${SIGNOFF_PART_REBUILD:-0}" != 1 ] && make --no-print-directory part-release-check; then
  step part-flow sh -c 'make part-restore && make part-synth'
else
  step part-flow sh -c 'make part-final && make part-views'
fi
# The top's routed database comes from its release (release/ce_top) in the
# same way, its ECO and GDS from the flow; top-clocks, which reads the tree's
# database, runs only in the top's whole flow.
if [ "${SIGNOFF_TOP_REBUILD:-0}" != 1 ] && make --no-print-directory top-release-check; then
  step top-flow make top-synth top-gds TOP_ROUTED=top-restore
else
  step top-flow make top-gds top-clocks
fi
step flat-timing make flat-timing

# own checks
part_final=build/ce_part/final/6_final.odb
step part-floorplan python3 scripts/check_floorplan.py ce_part
step part-cells python3 scripts/check_cells.py ce_part --odb "$part_final"
step top-cells python3 scripts/check_cells.py ce_top --odb build/ce_top/final.odb
step reset-sim python3 scripts/reset_sim.py
step part-scan-sim python3 scripts/scan_sim.py ce_part --netlist "$part_final" --simulator verilator
step top-scan-sim python3 scripts/scan_sim.py ce_top --netlist build/ce_top/final.odb --part "$part_final" \
  --simulator verilator
step ir python3 scripts/ir_scenarios.py all --part-odb "$part_final" --top-odb build/ce_top/final.odb

# sign-off
step part-signoff signoff run signoff/ce_part.toml -j "$cores" --out build/signoff/ce_part
step top-signoff signoff run signoff/ce_top.toml -j "$cores" --out build/signoff/ce_top

# hand-off views from the final databases
step handoff make handoff HANDOFF_PART_SIGNOFF=build/signoff/ce_part HANDOFF_TOP_SIGNOFF=build/signoff/ce_top

grep '^fail ' "$results" | sed 's/^fail /failed: /'
echo "$(grep -c '^pass ' "$results") passed, $(grep -c '^fail ' "$results") failed"
! grep -q '^fail ' "$results"
