#!/bin/sh
# scan_sim.py must reject this partition: chain 5 runs through its flops in the reverse order.
# Arguments name the simulators to try (default: icarus verilator).
cd "$(dirname "$0")/../../.." || exit 1
status=0
for simulator in ${*:-icarus verilator}; do
  report=$(python3 scripts/scan_sim.py ce_part --netlist tests/cases/scan_sim_bad/ce_part.v \
    --chains tests/cases/scan_sim_bad/ce_part_chains.txt --simulator "$simulator" \
    --work "build/scan_sim_bad/$simulator")
  code=$?
  echo "$report"
  fault() { echo "scan_sim_bad ($simulator): $1"; status=1; }
  [ "$code" -eq 1 ] || fault "expected exit 1, got $code"
  echo "$report" | grep -q "pattern 0 load: 2 flops differ from the pattern, first a_5 (chain 5 position 0); b_5 " \
    || fault "the swapped flops of chain 5 not reported"
  echo "$report" | grep -q "pattern 0 unload: .* bits differ" || fault "no unload mismatch"
  echo "$report" | grep -q "^SCAN FAIL ce_part" || fault "no SCAN FAIL"
done
[ "$status" -eq 0 ] && echo "scan_sim_bad: PASS"
exit "$status"
