#!/usr/bin/env bash
# Testbench workload runs at another LANES: bench_lanes.sh LANES BOUND [WORK]
set -u
lanes=${1:-}
bound=${2:-}
work=${3:-build/bench_lanes/lanes$lanes}
case "$lanes:$bound" in
  [1-3]:[0-9]*) ;;
  *) echo "usage: scripts/bench_lanes.sh LANES BOUND [WORK], with LANES 1 to 3"; exit 2 ;;
esac
case "$bound" in
  *[!0-9]*) echo "bound $bound is not a number of cycles"; exit 2 ;;
esac
mkdir -p "$work"

# The kit's fakeram models OR a write into the old word, so we take copies
# that store the written word, as the macros do.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
for ram in fakeram_256x128 fakeram_256x64; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$platform/$ram.v" >"$work/$ram.v" || exit 1
  grep -q '<= (wd_in);' "$work/$ram.v" || { echo "$ram.v has another write statement"; exit 1; }
done

cat >"$work/cells.sv" <<'CELLS'
module AO222x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2, input wire C1, input wire C2);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule
module BUFx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = A;
endmodule
module INVx1_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module INVx2_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
CELLS

# The bench and ce_top as they stand, on a copy of ce_part.sv whose LANES
# defaults to the count asked for. Nothing above ce_part may override one of
# its parameters (sign-off's design check), and Verilator's -G reaches only
# the bench's own module.
sed "s/^  parameter int LANES = 2$/  parameter int LANES = $lanes/" rtl/part/ce_part.sv >"$work/ce_part.sv"
[ "$(grep -c "^  parameter int LANES = $lanes$" "$work/ce_part.sv")" = 1 ] \
  || { echo "rtl/part/ce_part.sv: no single 'parameter int LANES = 2' line"; exit 1; }

files=$(python3 -c "import json; d = json.load(open('designs/ce_top.json')); \
print(' '.join([f for f in d['files'] if f != 'rtl/part/ce_part.sv'] + d['bench']['files']))") || exit 1
echo "building the bench at LANES = $lanes in $work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ce_top_tb -Itb \
  --Mdir "$work/obj" -o bench -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" "$work/cells.sv" $files "$work/ce_part.sv" \
  >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: the bench does not build"; exit 1; }

# The bench holds workload64 to 40,000 cycles itself, which one lane can't meet.
tests="workload workload64"
[ "$lanes" -lt 2 ] && tests="workload"

status=0
for test in $tests; do
  log="$work/$test.log"
  "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=1.01725 >"$log" 2>&1
  cycles=$(sed -n 's/.*slot_cycles \([0-9]*\).*/\1/p' "$log" | tail -1)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$cycles" ]; then
    grep -E 'ERROR|FAIL|error' "$log" | head -5
    echo "FAIL $test at LANES = $lanes: ${verdict:-no verdict}, slot_cycles ${cycles:-missing}"
    status=1
  elif [ "$cycles" -gt "$bound" ]; then
    echo "FAIL $test at LANES = $lanes: slot_cycles $cycles, over the bound of $bound"
    status=1
  else
    echo "pass $test at LANES = $lanes: slot_cycles $cycles, bound $bound"
  fi
done
exit $status
