#!/bin/sh
# bist_status_check.py must reject a BIST controller that raises DONE on the
# same core_clk edge as the fail flags, since a capture can then see DONE
# ahead of a flag.
cd "$(dirname "$0")/../../.." || exit 1
work=build/bist_status_bad
mkdir -p "$work"
python3 - "$work/ce_bist_control.sv" <<'PY' || exit 1
import sys
text = open("rtl/top/ce_bist_control.sv").read()
good = "            fail    <= mbist_fail;\n"
bad = good + "            done    <= start_sync;\n"
if text.count(good) != 1:
    sys.exit("bist_status_bad: the flags' register is not where the edit expects it")
open(sys.argv[1], "w").write(text.replace(good, bad))
PY
report=$(python3 tb/bist_status_check.py --bist-control "$work/ce_bist_control.sv" --work "$work/run")
status=$?
echo "$report" | tail -5
[ "$status" -ne 0 ] || { echo "bist_status_bad: expected a failure, got exit 0"; exit 1; }
echo "$report" | grep -q "DONE 1 with FAIL 0" || { echo "bist_status_bad: no early DONE reported"; exit 1; }
echo "bist_status_bad: PASS"
