#!/bin/sh
# scan_sim.py at the top, on the small stitched ce_top of ce_top_vehicle.py: the
# good variant must pass, column 2 on a free-running capture clock and a last
# latch that holds column 3's bit for an extra shift must fail.
# Arguments name the simulators to try (default: icarus verilator).
cd "$(dirname "$0")/../../.." || exit 1
status=0

run() {
  variant=$1
  folder=build/scan_sim_top_$variant
  python3 tests/cases/scan_sim_bad/ce_top_vehicle.py "$folder" --variant "$variant" || return 2
  python3 scripts/scan_sim.py ce_top --netlist "$folder/ce_top.v" --part "$folder/ce_part.v" \
    --chains "$folder/ce_top_chains.txt" --patterns 2 --jobs 1 --simulator "$simulator" \
    --work "$folder/$simulator"
}

for simulator in ${*:-icarus verilator}; do
  fault() { echo "scan_sim_top ($simulator): $1"; status=1; }

  report=$(run good)
  code=$?
  echo "$report"
  if [ "$code" -ne 0 ] || ! echo "$report" | grep -q "^SCAN PASS ce_top"; then
    fault "the good vehicle did not pass (exit $code)"
  fi

  # Verilator only: the image of the good run takes a chain file with two
  # flops swapped, and the swap must show.
  if [ "$simulator" = verilator ]; then
    folder=build/scan_sim_top_good
    sed -e 's|^0 1 1 u_part0/a_0$|0 1 1 u_part0/b_0|' -e 't' -e 's|^0 2 0 u_part0/b_0$|0 2 0 u_part0/a_0|' \
      "$folder/ce_top_chains.txt" > "$folder/swapped_chains.txt"
    report=$(python3 scripts/scan_sim.py ce_top --netlist "$folder/ce_top.v" --part "$folder/ce_part.v" \
      --chains "$folder/swapped_chains.txt" --patterns 2 --jobs 1 --simulator verilator --reuse \
      --work "$folder/verilator")
    code=$?
    echo "$report"
    [ "$code" -eq 1 ] || fault "swapped chain file, expected exit 1, got $code"
    echo "$report" | grep -q "image reused" || fault "the good run's image not reused"
    echo "$report" | grep -q "pattern 0 load: 2 flops differ from the pattern, first u_part0/a_0 (chain 0 position 2)" \
      || fault "the swapped flops of chain 0 not reported"
  fi

  report=$(run capture)
  code=$?
  echo "$report"
  [ "$code" -eq 1 ] || fault "capture variant, expected exit 1, got $code"
  echo "$report" | grep -q "scan_sim: clock 2 took [0-9]* capture pulses" \
    || fault "column 2's extra capture pulses not reported"

  report=$(run latch)
  code=$?
  echo "$report"
  [ "$code" -eq 1 ] || fault "latch variant, expected exit 1, got $code"
  echo "$report" | grep -q "pattern 0 unload: .* first chain 0 shift 2 (u_part3/a_0)" \
    || fault "the extra stage behind the last latch not reported"
done

[ "$status" -eq 0 ] && echo "scan_sim_top: PASS"
exit "$status"
