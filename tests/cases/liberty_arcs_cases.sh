#!/usr/bin/env bash
# Liberty arc comparison cases
set -euo pipefail
cd "$(dirname "$0")/../.."
compare=scripts/liberty_arcs.py
cases=tests/cases/liberty_arcs
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
failures=0

# Run one comparison, keeping its output and exit status
run() {
  echo "liberty arcs cases: running $compare $*"
  status=0
  python3 "$compare" "$@" > "$out/run.log" 2>&1 || status=$?
  sed 's/^/    /' "$out/run.log"
}

fail() {
  echo "liberty arcs cases: FAIL $1"
  failures=$((failures + 1))
}

# Check the exit status and the count of moved arcs
expect_moved() {
  local count=$1
  if [ "$status" -ne 0 ]; then
    fail "exit status $status, expected 0"
  elif ! grep -q "^liberty arcs: .* only in new, $count moved by more than" "$out/run.log"; then
    fail "the summary does not give $count moved arcs"
  elif [ "$(grep -c '^liberty arcs: moved ' "$out/run.log" || true)" -ne "$count" ]; then
    fail "the moved arc lines are not exactly $count"
  fi
}

expect_broken() {
  if [ "$status" -ne 2 ]; then
    fail "exit status $status, expected 2"
  elif ! grep -q "^liberty arcs: FAIL" "$out/run.log"; then
    fail "exit status 2 without a FAIL line"
  fi
}

# Equal models, also with the second written in ps and fF
run "$cases/tiny.lib" "$cases/tiny.lib"
expect_moved 0
run "$cases/tiny.lib" "$cases/tiny_ps.lib"
expect_moved 0
grep -q "0 capacitance changes" "$out/run.log" || fail "the ps and fF copy shows capacitance changes"

# One clock-to-output value later by 3 ps
run "$cases/tiny.lib" "$cases/tiny_shift3ps.lib"
expect_moved 1
grep -q "^liberty arcs: moved noc_out <- clk_noc rising_edge cell_rise: +3.00 ps" "$out/run.log" \
  || fail "the 3 ps change of noc_out cell_rise is not the moved arc"

# A 0.2 ps setup change stays under the default tolerance but not under 0.1 ps
run "$cases/tiny.lib" "$cases/tiny_nudge.lib"
expect_moved 0
run "$cases/tiny.lib" "$cases/tiny_nudge.lib" --tolerance-ps 0.1
expect_moved 1
grep -q "^liberty arcs: moved noc_in\[1\] <- clk_noc setup_rising rise_constraint: +0.20 ps" "$out/run.log" \
  || fail "the 0.2 ps setup change is not the moved arc under a 0.1 ps tolerance"

# Broken or missing models must stop the comparison
for broken in tiny_truncated tiny_short_row; do
  run "$cases/tiny.lib" "$cases/$broken.lib"
  expect_broken
done
run "$cases/tiny.lib" "$cases/no_such_model.lib"
expect_broken

if [ "$failures" -ne 0 ]; then
  echo "liberty arcs cases: FAIL $failures expectations not met"
  exit 1
fi
echo "liberty arcs cases: PASS"
