#!/usr/bin/env bash
# ECO check cases
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# Build the case databases
echo "eco checks cases: building the case databases"
if ! CBN_CASES=$out openroad -no_init -no_splash -threads 1 -exit tests/cases/eco_checks/make_cases.tcl > "$out/make.log" 2>&1; then
  tail -5 "$out/make.log"
  echo "eco checks cases: FAIL the cases could not be built"
  exit 1
fi

# Good result passes both checks
scripts/frozen_layout.sh "$out/start.odb" "$out/good.odb" | tail -1
CBN_ODB=$out/good.odb CBN_HOLD_AREA_PCT=8 openroad -no_init -no_splash -threads 1 -exit scripts/hold_area.tcl \
  | grep "^hold area:"

# Broken results must fail
for case in moved_macro cut_strap; do
  if scripts/frozen_layout.sh "$out/start.odb" "$out/$case.odb" > "$out/$case.log" 2>&1; then
    echo "eco checks cases: FAIL the $case case passed the frozen layout check"
    exit 1
  fi
  echo "eco checks cases: caught $case: $(grep FAIL "$out/$case.log")"
done
if CBN_ODB=$out/hold_heavy.odb CBN_HOLD_AREA_PCT=8 openroad -no_init -no_splash -threads 1 -exit scripts/hold_area.tcl \
     > "$out/hold_heavy.log" 2>&1; then
  echo "eco checks cases: FAIL the hold_heavy case passed the hold area check"
  exit 1
fi
echo "eco checks cases: caught hold_heavy: $(grep FAIL "$out/hold_heavy.log")"
echo "eco checks cases: PASS"
