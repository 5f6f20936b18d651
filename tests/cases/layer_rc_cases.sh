#!/usr/bin/env bash
# Layer RC fit cases
set -euo pipefail
cd "$(dirname "$0")/../.."
fit=scripts/fit_layer_rc.py
cases=tests/cases/layer_rc
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# Fit exact figures back
python3 "$fit" "$cases/good.csv" "$out/good.tcl" --source "case good"
for expect in "-corner slow -layer Metal3 -resistance 4.40000e-04 -capacitance 2.24000e-04" \
              "-corner fast -layer Metal2 -resistance 4.40000e-04 -capacitance 1.32000e-04" \
              "-corner slow -via Via2 -resistance 2.00000e-02"; do
  if ! grep -q -- "$expect" "$out/good.tcl"; then
    echo "layer rc cases: FAIL the good case lacks '$expect'"
    exit 1
  fi
done

# Broken inputs must fail
for case in negative no_metal5; do
  if python3 "$fit" "$cases/$case.csv" "$out/$case.tcl" --source "case $case" > "$out/$case.log" 2>&1; then
    echo "layer rc cases: FAIL the $case case passed"
    exit 1
  fi
  echo "layer rc cases: caught $case: $(grep FAIL "$out/$case.log")"
done
echo "layer rc cases: PASS"
