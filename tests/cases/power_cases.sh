#!/usr/bin/env bash
# Power breakdown check cases
set -uo pipefail
cd "$(dirname "$0")/../.."
breakdown=scripts/power_breakdown.py
good=tests/cases/power
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run one case and compare its exit and its FAIL line with the expected ones
expect() {
  local name=$1 want=$2 instances=$3 tree=$4
  shift 4
  local status=0
  python3 "$breakdown" "$instances" "$tree" "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ "$want" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "^total  *12 .* 7\.573  *100\.0%$" "$work/$name.log"; then
      echo "power cases: $name passes as it should"
      passed=$((passed + 1))
    else
      cat "$work/$name.log"
      echo "power cases: FAIL $name should pass with 12 cells and 7.573 mW"
      failed=$((failed + 1))
    fi
    return
  fi
  if [ "$status" -eq 1 ] && grep -q "^power breakdown: FAIL .*$want" "$work/$name.log"; then
    echo "power cases: $name fails as it should: $(grep -m1 "FAIL" "$work/$name.log")"
    passed=$((passed + 1))
  else
    cat "$work/$name.log"
    echo "power cases: FAIL $name should fail with '$want', exit $status"
    failed=$((failed + 1))
  fi
}

echo "power cases: good pair"
expect good pass "$good/instances.tsv" "$good/clock_tree.tsv" --report "$good/report.json"

# Drop the switching column
cut -f1,2,3,5,6 "$good/instances.tsv" > "$work/no_column.tsv"
expect missing_column "has no column switching_w" "$work/no_column.tsv" "$good/clock_tree.tsv"

# Raise one row's total above its parts
awk -F'\t' -v OFS='\t' '$1 == "u_sched/_123_" { $6 = $6 + 0.001 } { print }' "$good/instances.tsv" \
  > "$work/row_total.tsv"
expect row_total "total .* is not the sum of its parts" "$work/row_total.tsv" "$good/clock_tree.tsv"

# Report a design total that the rows do not reach
sed 's/"power_mw": 7\./"power_mw": 8./' "$good/report.json" > "$work/report.json"
expect design_total "gives power_mw 8\.5728 mW, but the instances add up to 7\.5728 mW" \
  "$good/instances.tsv" "$good/clock_tree.tsv" --report "$work/report.json"

# Name a clock-network cell that the instance table does not have
sed 's/^clk_noc\tclkload0\t/clk_noc\tclkload9\t/' "$good/clock_tree.tsv" > "$work/unknown_tree.tsv"
expect unknown_instance "clock-network cell clkload9 is not in the instance table" \
  "$good/instances.tsv" "$work/unknown_tree.tsv"

# Leave the clock gate out of the tree table
grep -v "u_xbar/u_gate" "$good/clock_tree.tsv" > "$work/no_gate.tsv"
expect missing_tree_cell "instance u_xbar/u_gate (sg13g2_slgcp_1) is not in the clock tree table" \
  "$good/instances.tsv" "$work/no_gate.tsv"

# Give one cell another master in the tree table
sed 's/\tclkload0\tsg13g2_inv_1\t/\tclkload0\tsg13g2_inv_2\t/' "$good/clock_tree.tsv" > "$work/other_cell.tsv"
expect other_cell "clkload0 is a sg13g2_inv_1 in the instance table and a sg13g2_inv_2" \
  "$good/instances.tsv" "$work/other_cell.tsv"

# Break a number and a line
sed 's/^u_xbar\/_45_\tsg13g2_a21oi_1\t2e-06/u_xbar\/_45_\tsg13g2_a21oi_1\tn\/a/' "$good/instances.tsv" \
  > "$work/not_number.tsv"
expect not_number "'n/a' is not a number" "$work/not_number.tsv" "$good/clock_tree.tsv"
printf 'u_xbar/_46_\tsg13g2_inv_1\t0.0\n' | cat "$good/instances.tsv" - > "$work/short_line.tsv"
expect short_line "line 14 has 3 fields, the header 6" "$work/short_line.tsv" "$good/clock_tree.tsv"

# Give the tree table an unknown kind and a cell a cell name of no kind
sed 's/\tdelay cell\t/\tdelay line\t/' "$good/clock_tree.tsv" > "$work/unknown_kind.tsv"
expect unknown_kind "unknown kind 'delay line'" "$good/instances.tsv" "$work/unknown_kind.tsv"
sed 's/\tsg13g2_tielo\t/\tmystery_cell\t/' "$good/instances.tsv" > "$work/unknown_cell.tsv"
expect unknown_cell "cell mystery_cell has no kind" "$work/unknown_cell.tsv" "$good/clock_tree.tsv"

# Name files that do not exist
expect missing_file "$work/none.tsv is missing" "$work/none.tsv" "$good/clock_tree.tsv"
expect missing_report "$work/none.json is missing" "$good/instances.tsv" "$good/clock_tree.tsv" \
  --report "$work/none.json"

echo "power cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
