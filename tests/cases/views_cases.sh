#!/usr/bin/env bash
# Views check cases
set -euo pipefail
cd "$(dirname "$0")/../.."
check=tests/views/check_views.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# a fresh copy of the case, with the stream file that the check only looks for
fresh() {
  rm -rf "$work/views"
  cp -r tests/cases/views "$work/views"
  printf 'placeholder stream\n' > "$work/views/tiny.gds"
}

fresh
if python3 "$check" "$work/views" tiny; then
  echo "views cases: the consistent set passes"
else
  echo "views cases: FAIL the consistent set did not pass"
  failures=$((failures + 1))
fi

# each broken copy must fail
expect_fail() {
  local what=$1
  if python3 "$check" "$work/views" tiny > "$work/out.txt" 2>&1; then
    echo "views cases: FAIL the check passed a set where $what"
    failures=$((failures + 1))
  elif grep -q "^check_views: FAIL" "$work/out.txt"; then
    echo "views cases: caught: $what ($(grep -m1 '^check_views: FAIL' "$work/out.txt"))"
  else
    echo "views cases: FAIL the check stopped without a finding where $what"
    cat "$work/out.txt"
    failures=$((failures + 1))
  fi
}

fresh
sed -i '/PIN data_in\[1\]/,/END data_in\[1\]/d' "$work/views/tiny.lef"
expect_fail "the LEF lacks a port bit"

fresh
sed -i '/pin ("data_out")/,/}/ s/direction : output/direction : input/' "$work/views/tiny_typ.lib"
expect_fail "a Liberty model gives an output as an input"

fresh
rm "$work/views/tiny_fast.spef"
expect_fail "a corner's SPEF is missing"

fresh
echo "east,data_out,output,Metal2,10.000,6.000" >> "$work/views/tiny_pins.csv"
expect_fail "the pin order lists a port twice"

fresh
sed -i 's/clk_host/clk_other/' "$work/views/tiny_shift.sdc"
expect_fail "a mode's constraints lack a clock"

fresh
sed -i 's/input \[1:0\] data_in;/input [2:0] data_in;/' "$work/views/tiny.v"
expect_fail "the netlist has a port bit that the views lack"

# the pin order of two revisions: a copy passes, a copy with two pins swapped fails
fresh
cp -r "$work/views" "$work/other"
if python3 "$check" "$work/views" tiny --same-pins "$work/other" > "$work/out.txt" 2>&1 \
   && grep -q "^check_views: PASS pin order identical" "$work/out.txt"; then
  echo "views cases: two revisions with one pin order pass"
else
  echo "views cases: FAIL two revisions with one pin order did not pass"
  cat "$work/out.txt"
  failures=$((failures + 1))
fi
rm -rf "$work/other"
cp -r "$work/views" "$work/other"
python3 - "$work/other/tiny_pins.csv" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
data = [index for index, line in enumerate(lines) if line and not line.startswith("#") and not line.startswith("side,")]
first, second = data[0], data[1]
a, b = lines[first].split(","), lines[second].split(",")
a[1], b[1] = b[1], a[1]
lines[first], lines[second] = ",".join(a), ",".join(b)
open(path, "w").write("\n".join(lines) + "\n")
PY
if python3 "$check" "$work/views" tiny --same-pins "$work/other" > "$work/out.txt" 2>&1; then
  echo "views cases: FAIL the check passed two revisions whose pin order swaps two pins"
  failures=$((failures + 1))
elif grep -q "^check_views: FAIL pin order differs" "$work/out.txt"; then
  echo "views cases: caught: two revisions whose pin order swaps two pins ($(grep -m1 '^check_views: FAIL' "$work/out.txt"))"
else
  echo "views cases: FAIL the check stopped without a finding where two revisions swap two pins"
  cat "$work/out.txt"
  failures=$((failures + 1))
fi
rm -rf "$work/other"

if [ "$failures" -ne 0 ]; then
  echo "views cases: FAIL $failures"
  exit 1
fi
echo "views cases: PASS"
