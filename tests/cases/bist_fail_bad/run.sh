#!/bin/sh
# bist_fail_check.py must reject a BIST_STATUS that names a failing RAM other
# than the expected one: partition 6's u_cov_ram0 carries a stuck cell while
# the check expects no fail at all, and then expects partition 2's u_cov_ram0,
# the RAM at the same place on the other side of column port 2.
cd "$(dirname "$0")/../../.." || exit 1
work=build/bist_fail_bad

for expect in none 2:2; do
  report=$(python3 tb/bist_fail_check.py --work "$work" --defect 6:2:17:200:0 --expect "$expect")
  status=$?
  echo "$report" | tail -3
  [ "$status" -ne 0 ] || { echo "bist_fail_bad: expected a failure with --expect $expect, got exit 0"; exit 1; }
  echo "$report" | grep -q "first run: BIST_STATUS 0x010000003 at DONE" \
    || { echo "bist_fail_bad: partition 6's RAM 2 not reported against --expect $expect"; exit 1; }
done
echo "bist_fail_bad: PASS"
