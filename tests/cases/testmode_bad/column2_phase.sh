#!/bin/sh
# Port traces of the testmode run on the RTL and on a copy whose column 2
# shifts on shift_clk0, the draw's survivor in ce_clock_inverter.sv. With
# "control" the copy instead carries plant.py's counter_late, which moves every
# shift by one fabric_clk cycle, to show that the comparison sees a change.
# Fails when a bench does not build, the RTL's run does not pass, or a trace
# is empty.
cd "$(dirname "$0")/../../.." || exit 1
work=build/column2_phase
. tests/cases/testmode_bad/bench.sh

copy=$work/changed/rtl
rm -rf "$copy"
mkdir -p "$work/changed"
if [ "${1:-}" = control ]; then
  python3 tests/cases/testmode_bad/plant.py counter_late "$copy" || exit 1
else
  cp -r rtl "$copy" || exit 1
  python3 - "$copy/top/ce_clock_control.sv" <<'PY' || exit 1
import sys
from pathlib import Path
path = Path(sys.argv[1])
text = path.read_text()
old = "ce_clock_inverter u_shift_clock2 (\n    .clk     (phase_q[0]),"
if text.count(old) != 1:
    sys.exit("column2_phase: ce_clock_control.sv no longer holds the column 2 inverter")
path.write_text(text.replace(old, "ce_clock_inverter u_shift_clock2 (\n    .clk     (~phase_q[0]),"))
PY
fi

build_bench design rtl || { echo "column2_phase: the design's bench did not build, see $work/design/build.log"; exit 1; }
build_bench changed "$copy" || { echo "column2_phase: the changed bench did not build, see $work/changed/build.log"; exit 1; }

status=0
differ=0
for seed in 1 2 3; do
  for start in 0 1; do
    for name in design changed; do
      timeout 120 "$work/$name/obj/bench" +verilator+seed+$seed +verilator+rand+reset+$start \
        +test=testmode +period_ns=1.01725 +port_trace >"$work/$name.log" 2>&1
      grep "^PORT" "$work/$name.log" >"$work/$name.trace"
    done
    if ! grep -q "^BENCH PASS" "$work/design.log"; then
      echo "column2_phase: seed $seed, start $start: the RTL's run did not pass"
      status=1
    fi
    changes=$(wc -l <"$work/design.trace")
    if [ "$changes" -eq 0 ] || [ ! -s "$work/changed.trace" ]; then
      echo "column2_phase: seed $seed, start $start: no port trace"
      status=1
    elif cmp -s "$work/design.trace" "$work/changed.trace"; then
      echo "seed $seed, start $start: $changes port changes, all the same in the copy"
    else
      echo "seed $seed, start $start: the copy differs first at $(diff "$work/design.trace" "$work/changed.trace" | grep -m 1 '^>' | cut -c 3-40)"
      differ=1
    fi
  done
done
[ "$status" -eq 0 ] || exit 1
if [ "$differ" -eq 0 ]; then
  echo "column2_phase: every port trace the same"
else
  echo "column2_phase: port traces differ"
fi
