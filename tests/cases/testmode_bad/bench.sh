# Sourced by run.sh and column2_phase.sh from the project's root: functional
# models of the five kit cells that the RTL instantiates, the fakeram copies,
# and build_bench NAME RTLDIR, which builds the top's bench on a copy of rtl/
# into $work/NAME/obj/bench.
mkdir -p "$work"

cat > "$work/cells.sv" <<'CELLS'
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

# The kit's fakeram models OR a write into the old word, so we take copies
# that store the written word, as the macros do.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
for ram in fakeram_256x128 fakeram_256x64; do
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$platform/$ram.v" >"$work/$ram.v" || exit 1
  grep -q '<= (wd_in);' "$work/$ram.v" || { echo "$work: $ram.v has another write statement"; exit 1; }
done

build_bench() {
  name=$1
  rtl=$2
  mkdir -p "$work/$name"
  files=$(python3 -c "import json, sys; d = json.load(open('designs/ce_top.json')); \
print(' '.join([f.replace('rtl/', sys.argv[1] + '/', 1) for f in d['files']] + d['bench']['files']))" "$rtl") \
    || return 1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ce_top_tb -Itb \
    --Mdir "$work/$name/obj" -o bench -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$work/fakeram_256x128.v" "$work/fakeram_256x64.v" "$work/cells.sv" $files >"$work/$name/build.log" 2>&1
}
