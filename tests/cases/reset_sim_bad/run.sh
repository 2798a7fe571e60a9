#!/bin/sh
# reset_sim.py must reject this partition: its pil_tready flop has no reset.
cd "$(dirname "$0")/../../.." || exit 1
report=$(python3 scripts/reset_sim.py ce_part --part tests/cases/reset_sim_bad/ce_part.v --work build/reset_sim_bad)
status=$?
echo "$report"
[ "$status" -eq 1 ] || { echo "reset_sim_bad: expected exit 1, got $status"; exit 1; }
echo "$report" | grep -q "^unknown pil_tready" || { echo "reset_sim_bad: pil_tready not reported"; exit 1; }
echo "$report" | grep -q "^RESET FAIL ce_part" || { echo "reset_sim_bad: no RESET FAIL"; exit 1; }
echo "reset_sim_bad: PASS"
