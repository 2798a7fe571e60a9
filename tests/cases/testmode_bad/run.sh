#!/bin/sh
# The testmode run must fail on each fault that plant.py puts into a copy of
# the RTL, with the message that names it. Each copy gets its own Verilator
# build (bench.sh).
cd "$(dirname "$0")/../../.." || exit 1
work=build/testmode_bad
. tests/cases/testmode_bad/bench.sh

status=0
check() {
  fault=$1
  expected=$2
  rtl=$work/$fault/rtl
  python3 tests/cases/testmode_bad/plant.py "$fault" "$rtl" || { status=1; return; }
  build_bench "$fault" "$rtl" \
    || { echo "testmode_bad: $fault: the bench did not build, see $work/$fault/build.log"; status=1; return; }
  report=$(timeout 120 "$work/$fault/obj/bench" +test=testmode +period_ns=1.01725 2>&1)
  echo "$report" | grep "BENCH" | sed "s/^/$fault: /"
  if ! echo "$report" | grep -q "BENCH FAIL.*$expected"; then
    echo "testmode_bad: $fault was not reported"
    status=1
  elif echo "$report" | grep -q "^BENCH PASS"; then
    echo "testmode_bad: $fault: the bench passed"
    status=1
  fi
}

check test_ctrl_capture "TEST_CTRL read 0b0000 after BIST_START was set in scan mode, expected 0b0001"
check test_ctrl_bits "TEST_CTRL read 0b1110 after tap_trst_n, expected 0b0000"
check test_ctrl_reset "TEST_CTRL read 0b0001 after the scan session and tap_trst_n, expected 0b0000"
check fabric_phase "output moves in a shift away from the top's shift edge"
check top_shift_free "output moves in scan mode with scan_en low and no capture"
check counter_late "outputs moved 1.750 ns after test_clk in a shift, expected 9.250 ns"
check counter_pause "outputs moved 1.750 ns after test_clk in a shift, expected 9.250 ns"
check capture_falling "output moves in a capture away from a rising edge of core_clk or fabric_clk"
check capture_pulses "edges in a capture, two of each at most"

[ "$status" -eq 0 ] || exit 1
echo "testmode_bad: PASS"
