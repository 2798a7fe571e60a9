#!/bin/sh
# check_cells must reject this block: three of its four cells are SLVT.
cd "$(dirname "$0")/../../.." || exit 1
report=$(python3 scripts/check_cells.py ce_part --def tests/cases/check_cells_bad/cells.def)
status=$?
echo "$report"
[ "$status" -eq 1 ] || { echo "check_cells_bad: expected exit 1, got $status"; exit 1; }
echo "$report" | grep -q "^FAIL SLVT share" || { echo "check_cells_bad: 'SLVT share' not failed"; exit 1; }
echo "$report" | grep -q "^PASS placed cells" || { echo "check_cells_bad: 'placed cells' should pass"; exit 1; }
echo "check_cells_bad: PASS"
