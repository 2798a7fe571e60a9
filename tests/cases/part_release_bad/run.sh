#!/bin/sh
# scripts/part_release.py on a small made-up partition build: a release
# written and unpacked passes; a changed source, a damaged released file, a
# rebuilt database with other facts and a SPEF with other wires each fail.
cd "$(dirname "$0")/../../.." || exit 1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail() { echo "part_release_bad: $1"; exit 1; }

build=$work/build
mkdir -p "$build/final/results/asap7/ce_part/late" "$build/views" "$build/scan"
echo "DESIGN ce_part ;" > "$build/final/results/asap7/ce_part/late/6_final.def"
echo "module ce_part; endmodule" > "$build/final/6_final.v"
echo "MACRO ce_part" > "$build/views/ce_part.lef"
for corner in slow typ fast; do echo "library (ce_part_$corner) { }" > "$build/views/ce_part_$corner.lib"; done
echo "chain 0" > "$build/scan/ce_part_chains.txt"
echo "late ECO" > "$build/final/eco.rpt"
printf '*D_NET a 0.5\n*D_NET b 0.25\n' > "$build/final/6_final.spef"
echo "release facts: insts 2 nets 2" > "$work/facts.log"
echo "one" > "$work/source.txt"

args="--release $work/release --source $work/source.txt --setting tools"
python3 scripts/part_release.py write $args --build "$build" --facts "$work/facts.log" || fail "write failed"
python3 scripts/part_release.py check $args || fail "check of an unchanged source failed"
python3 scripts/part_release.py unpack $args --build "$work/unpacked" || fail "unpack failed"
cmp "$build/views/ce_part_fast.lib" "$work/unpacked/views/ce_part_fast.lib" || fail "unpacked view differs"
python3 scripts/part_release.py facts $args --facts "$work/facts.log" --spef "$build/final/6_final.spef" \
  || fail "facts of the same database failed"

echo "two" > "$work/source.txt"
python3 scripts/part_release.py check $args && fail "a changed source was not found stale"
echo "one" > "$work/source.txt"

echo "release facts: insts 3 nets 2" > "$work/other.log"
python3 scripts/part_release.py facts $args --facts "$work/other.log" --spef "$build/final/6_final.spef" \
  && fail "other facts were not found"
printf '*D_NET a 0.5\n*D_NET b 0.26\n' > "$work/other.spef"
python3 scripts/part_release.py facts $args --facts "$work/facts.log" --spef "$work/other.spef" \
  && fail "other wires were not found"

echo "CHANGED" > "$work/release/ce_part.lef"
python3 scripts/part_release.py unpack $args --build "$work/unpacked2" && fail "a damaged file was unpacked"
echo "part_release_bad: PASS"
