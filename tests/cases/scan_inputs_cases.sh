#!/usr/bin/env bash
# Scan input check cases
set -euo pipefail
cd "$(dirname "$0")/../.."
check=tests/scan/check_scan_inputs.py
cases=tests/cases/scan_inputs
if ! python3 "$check" "$cases/good.v" 1; then
  echo "scan inputs cases: FAIL the good netlist did not pass"
  exit 1
fi
if python3 "$check" "$cases/d_pin.v" 1 > /tmp/scan_inputs_case.$$ 2>&1; then
  cat /tmp/scan_inputs_case.$$; rm -f /tmp/scan_inputs_case.$$
  echo "scan inputs cases: FAIL a scan input that reaches D passed"
  exit 1
fi
grep "FAIL" /tmp/scan_inputs_case.$$ || true
rm -f /tmp/scan_inputs_case.$$
echo "scan inputs cases: PASS"
