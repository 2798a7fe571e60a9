#!/bin/sh
# scripts/release.py on a small made-up partition build: a release written
# and unpacked passes; a changed source, a damaged released file, a rebuilt
# database with other facts and a SPEF with other wires each fail. Then the
# top's files on a small made-up top build: written, checked and unpacked, a
# changed setting found stale and a damaged file refused.
cd "$(dirname "$0")/../../.." || exit 1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail() { echo "release_bad: $1"; exit 1; }

build=$work/build
mkdir -p "$build/final/results/asap7/ce_part/late" "$build/views" "$build/scan"
echo "ce_part database" > "$build/final/6_final.odb"
echo "module ce_part; endmodule" > "$build/final/6_final.v"
echo "MACRO ce_part" > "$build/views/ce_part.lef"
for corner in slow typ fast; do echo "library (ce_part_$corner) { }" > "$build/views/ce_part_$corner.lib"; done
echo "chain 0" > "$build/scan/ce_part_chains.txt"
echo "late ECO" > "$build/final/eco.rpt"
printf '*D_NET a 0.5\n*D_NET b 0.25\n' > "$build/final/6_final.spef"
echo "release facts: insts 2 nets 2" > "$work/facts.log"
echo "one" > "$work/source.txt"

args="--level ce_part --release $work/release --source $work/source.txt --setting tools"
python3 scripts/release.py write $args --build "$build" --facts "$work/facts.log" || fail "write failed"
python3 scripts/release.py check $args || fail "check of an unchanged source failed"
python3 scripts/release.py unpack $args --build "$work/unpacked" || fail "unpack failed"
cmp "$build/views/ce_part_fast.lib" "$work/unpacked/views/ce_part_fast.lib" || fail "unpacked view differs"
python3 scripts/release.py facts $args --facts "$work/facts.log" --spef "$build/final/6_final.spef" \
  || fail "facts of the same database failed"

echo "two" > "$work/source.txt"
python3 scripts/release.py check $args && fail "a changed source was not found stale"
echo "one" > "$work/source.txt"

echo "release facts: insts 3 nets 2" > "$work/other.log"
python3 scripts/release.py facts $args --facts "$work/other.log" --spef "$build/final/6_final.spef" \
  && fail "other facts were not found"
printf '*D_NET a 0.5\n*D_NET b 0.26\n' > "$work/other.spef"
python3 scripts/release.py facts $args --facts "$work/facts.log" --spef "$work/other.spef" \
  && fail "other wires were not found"

echo "CHANGED" > "$work/release/ce_part.lef"
python3 scripts/release.py unpack $args --build "$work/unpacked2" && fail "a damaged file was unpacked"

top=$work/top
mkdir -p "$top/results/asap7/ce_top/base" "$top/reports/asap7/ce_top/base"
echo "ce_top database" > "$top/routed.odb"
echo "module ce_top; endmodule" > "$top/results/asap7/ce_top/base/6_final.v"
echo "violation 1" > "$top/reports/asap7/ce_top/base/5_route_drc.rpt"
printf '*D_NET c 1.5\n' > "$top/results/asap7/ce_top/base/6_final.spef"
targs="--level ce_top --release $work/release_top --source $work/source.txt"
python3 scripts/release.py write $targs --setting "iterations 5" --build "$top" --facts "$work/facts.log" \
  || fail "top write failed"
python3 scripts/release.py check $targs --setting "iterations 5" --build "$top" || fail "top check failed"
python3 scripts/release.py check $targs --setting "iterations 6" --build "$top" \
  && fail "a changed top setting was not found stale"
python3 scripts/release.py unpack $targs --setting "iterations 5" --build "$work/top_unpacked" \
  || fail "top unpack failed"
cmp "$top/routed.odb" "$work/top_unpacked/routed.odb" \
  || fail "unpacked top database differs"
echo "CHANGED" > "$work/release_top/5_route_drc.rpt"
python3 scripts/release.py unpack $targs --setting "iterations 5" --build "$work/top_unpacked2" \
  && fail "a damaged top file was unpacked"
echo "release_bad: PASS"
