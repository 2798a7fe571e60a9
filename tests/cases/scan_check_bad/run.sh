#!/bin/sh
# The top's scan check on a small stitched top (make_case.py), first as
# stitched, which must pass, then with each planted fault, which must fail
# and name it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
status=0

python3 "$here/make_case.py" "$work" || exit 1
cat > "$work/load.tcl" <<TCL
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $work/ce_part.lef
read_def $work/ce_top.def
write_db $work/placed.odb
TCL
openroad -no_init -exit "$work/load.tcl" > "$work/load.log" 2>&1 || { cat "$work/load.log"; exit 1; }
openroad -python -exit "$root/flow/ce_top/scan_stitch.py" "$work/placed.odb" "$work/ce_part_chains.txt" \
  "$work/stitched.odb" "$work/chains.txt" > "$work/stitch.log" 2>&1 || { tail -20 "$work/stitch.log"; exit 1; }
grep "scan stitch" "$work/stitch.log"

check() {
  openroad -python -exit "$root/flow/ce_top/scan_check.py" "$1" "$2" "$work/ce_part_chains.txt" > "$work/check.log" 2>&1
}

# as stitched
if check "$work/stitched.odb" "$work/chains.txt"; then
  echo "as stitched: check passes"
else
  echo "as stitched: check FAILED"
  cat "$work/check.log"
  status=1
fi

# planted faults: name, then the message the check must give
while read -r fault message; do
  if ! openroad -python -exit "$here/plant.py" "$work/stitched.odb" "$work/$fault.odb" "$fault" \
      "$work/chains.txt" > "$work/plant.log" 2>&1; then
    echo "$fault: could not be planted"
    cat "$work/plant.log"
    status=1
    continue
  fi
  if check "$work/$fault.odb" "$work/chains.txt"; then
    echo "$fault: check passed a bad database"
    status=1
  elif grep -q -- "$message" "$work/check.log"; then
    echo "$fault: check fails with: $(grep -m1 -- "$message" "$work/check.log" | sed 's/^scan check: //')"
  else
    echo "$fault: check fails, but without '$message'"
    cat "$work/check.log"
    status=1
  fi
done <<LIST
bypass_latch no lockup latch from u_part1 (shift_clk1) to u_part2 (shift_clk2)
swap_flops chain 5: traced 136 flops against 136 in the file, first difference at position 2
wrong_latch_clock latch scan_lockup_9_2 is clocked by shift_clk1, but u_part6 launches on shift_clk2
enable_on_port scan flops on the scan_en port
last_latch_low latch scan_lockup_4_3 (DLLx1_ASAP7_75t_L) from shift_clk3 to shift_clk0 adds or loses a stage
split_synchronizer not by its second stage
LIST

# a chain file whose order does not match the netlist
sed 's/^7 0 0 \(.*\)$/7 0 1 \1/' "$work/chains.txt" > "$work/bad_chains.txt"
if check "$work/stitched.odb" "$work/bad_chains.txt"; then
  echo "chain file: check passed a wrong parity"
  status=1
elif grep -q "chain 7: traced .* first difference at position 0" "$work/check.log"; then
  echo "chain file: check fails with: $(grep -m1 "chain 7: traced" "$work/check.log" | sed 's/^scan check: //')"
else
  echo "chain file: check fails, but not on chain 7"
  cat "$work/check.log"
  status=1
fi

exit $status
