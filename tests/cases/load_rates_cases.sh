#!/usr/bin/env bash
# Load rate cases
set -euo pipefail
cd "$(dirname "$0")/../.."
rates=scripts/load_rates.py
cases=tests/cases/load_rates
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
failures=0

# Run one rate computation, keeping its output and exit status
run() {
  echo "load rates cases: running $rates rates $*"
  status=0
  python3 "$rates" rates "$@" > "$out/run.log" 2>&1 || status=$?
  sed 's/^/    /' "$out/run.log"
}

fail() {
  echo "load rates cases: FAIL $1"
  failures=$((failures + 1))
}

expect_line() {
  grep -Eq "$1" "$out/run.log" || fail "no line matches '$1'"
}

expect_broken() {
  if [ "$status" -ne 2 ]; then
    fail "exit status $status, expected 2"
  elif ! grep -q "^load rates: FAIL $1" "$out/run.log"; then
    fail "exit status 2 without the FAIL line '$1'"
  fi
}

# Nine cycles after reset: the counter changes in four, the gated register in one of the two with its enable
run "$cases/tiny_registers.json" "$cases/tiny.vcd" --table "$out/table.json"
[ "$status" -eq 0 ] || fail "exit status $status, expected 0"
expect_line "^load rates: clk_noc: 9 cycles after reset of 11$"
expect_line "^ +1 +8 +8 +clk_noc +0\.1111 +7\.1 +tiny_hold +u_hold\.value$"
expect_line "^ +2 +4 +0 +clk_noc +0\.4444 +2\.2 +tiny_counter +u_counter\.count$"
expect_line "^clk_noc +12 +8 +0\.2222 +9\.3 +3\.1 +0\.0741$"
expect_line "^load rates: 7\.41% of all flops change in a cycle on average$"
expect_line "^load rates: 9 flops keep their value in an average cycle, 3 of them get a clock edge$"
expect_line "^ +8 +clk_noc +0\.2222 +0\.1111 +0\.019 +u_hold\.u_gate$"
python3 -c "import json, sys; table = json.load(open(sys.argv[1])); sys.exit(len(table['groups']) != 2)" \
  "$out/table.json" || fail "the table file does not hold both groups"

# Broken dumps must stop the computation
run "$cases/tiny_registers.json" "$cases/tiny_unenabled.vcd"
expect_broken "1 gates let a register change without their enable"
run "$cases/tiny_registers.json" "$cases/tiny_truncated.vcd"
expect_broken ".*the dump is truncated"
run "$cases/tiny_registers.json" "$cases/tiny_missing.vcd"
expect_broken ".*1 probes are missing, part_1 first"
run "$cases/tiny_registers.json" "$cases/tiny_garbled.vcd"
expect_broken ".*tiny_garbled.vcd:55: unparsed line"
run "$cases/tiny_registers.json" "$cases/tiny_no_reset_release.vcd"
expect_broken ".*no clk_noc edge after reset"
run "$cases/tiny_registers.json" "$cases/no_such_dump.vcd"
expect_broken ".*No such file"

if [ "$failures" -ne 0 ]; then
  echo "load rates cases: FAIL $failures expectations not met"
  exit 1
fi
echo "load rates cases: PASS"
