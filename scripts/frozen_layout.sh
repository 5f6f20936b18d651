#!/usr/bin/env bash
# Macros and power grid against the start database
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 START.odb FINAL.odb"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# Write both databases' macros and supply wiring
for side in start final; do
  odb=$1
  [ "$side" = final ] && odb=$2
  echo "frozen layout: reading $side database $odb"
  if ! CBN_ODB=$odb CBN_DUMP=$out/$side.txt openroad -no_init -no_splash -threads 1 -exit "$here/frozen_layout.tcl" \
       > "$out/$side.log" 2>&1 || [ ! -s "$out/$side.txt" ]; then
    grep -E "FAIL|ERROR|Error" "$out/$side.log" || tail -5 "$out/$side.log"
    echo "frozen layout: FAIL the $side database could not be read"
    exit 1
  fi
  grep "^frozen layout:" "$out/$side.log"
done

# Compare them
lines=$(wc -l < "$out/start.txt")
if ! diff "$out/start.txt" "$out/final.txt" > "$out/diff.txt"; then
  echo "frozen layout: first differences (< start, > final):"
  grep -E "^[<>]" "$out/diff.txt" | head -10
  echo "frozen layout: FAIL $(grep -c "^[<>]" "$out/diff.txt") lines differ of $lines"
  exit 1
fi
echo "frozen layout: PASS macros and supply wiring equal, $lines lines"
