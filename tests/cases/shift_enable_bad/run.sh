#!/bin/sh
# shift_enable_check.py must reject a clock controller whose column-2 enable
# changes as the counter leaves Phase1, a fabric_clk edge after its phase falls.
cd "$(dirname "$0")/../../.." || exit 1
work=build/shift_enable_bad
mkdir -p "$work"
python3 - "$work/ce_clock_control.sv" <<'PY' || exit 1
import sys
text = open("rtl/top/ce_clock_control.sv").read()
good = "if (phase_q == Phase0) begin\n        shift_enable_q[2] <= run_q;"
bad = "if (phase_q == Phase1) begin\n        shift_enable_q[2] <= run_q;"
if good not in text:
    sys.exit("shift_enable_bad: the column-2 enable is not where the edit expects it")
open(sys.argv[1], "w").write(text.replace(good, bad))
PY
report=$(python3 tb/shift_enable_check.py --clock-control "$work/ce_clock_control.sv" --work "$work/run")
status=$?
echo "$report"
[ "$status" -ne 0 ] || { echo "shift_enable_bad: expected a failure, got exit 0"; exit 1; }
echo "$report" | grep -q "SHIFT ENABLE FAIL" || { echo "shift_enable_bad: no SHIFT ENABLE FAIL"; exit 1; }
echo "shift_enable_bad: PASS"
