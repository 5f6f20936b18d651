#!/usr/bin/env bash
# Sign-off of both revisions, after make has built them (make signoff)
#
# For each revision: the signoff command on its configuration, then the project's own checks of its
# final netlist and database: the scan shift simulation, the scan-input check and the hold-buffer share.
# The four-state reset check runs once on the RTL, which both revisions share. Each revision ends with a
# plain verdict: signed off only with SIGNOFF PASS and every own check passing.
#
# Usage: scripts/signoff_revisions.sh BUILD ECO_BUILD [signoff run options, e.g. -j 8 --record]
set -uo pipefail

[ $# -ge 2 ] || { echo "signoff revisions: usage: signoff_revisions.sh BUILD ECO_BUILD [options]"; exit 2; }
build=$1
eco_build=$2
shift 2
cd "$(dirname "$0")/.."
out=$build/signoff_revisions
mkdir -p "$out"
chains=$build/flow/reports/ihp-sg13g2/cloudbank_noc/base/scan_chains.txt

# One own check: name, log, command; prints and returns its result
own_check() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "signoff revisions: $name: pass ($log)"
    return 0
  fi
  echo "signoff revisions: $name: FAIL ($log)"
  tail -3 "$log" | sed 's/^/    /'
  return 1
}

# The signoff command on one configuration; prints its verdict line
run_signoff() {
  local config=$1 folder=$2 log=$3
  shift 3
  signoff run "$config" --out "$folder" "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="SIGNOFF ERROR (no verdict line in $log)"
  echo "$verdict"
}

reset_failed=0
own_check "four-state reset check (RTL, both revisions)" "$out/xprop.log" tests/xprop/run_xprop.sh || reset_failed=1

verdicts=()
failed=0
for revision in base eco; do
  if [ $revision = base ]; then
    config=signoff/cloudbank_noc.toml
    folder=$build/signoff/full
    netlist=$build/flow/final.v
    odb=$build/flow/final.odb
    extra=()
  else
    config=signoff/cloudbank_noc_eco.toml
    folder=$build/signoff/eco
    netlist=$eco_build/final.v
    odb=$eco_build/final.odb
    extra=(-D "eco_build=$eco_build" -D "eco_start=$build/flow/final.odb")
  fi
  echo "signoff revisions: $revision: signoff run $config"
  verdict=$(run_signoff "$config" "$folder" "$out/signoff_$revision.log" "${extra[@]}" "$@")
  echo "signoff revisions: $revision: $verdict"
  own_failed=$reset_failed
  own_check "$revision scan shift simulation" "$out/scan_sim_$revision.log" \
    tests/scan/run_scan_sim.sh "$netlist" "$chains" "$out/scan_sim_$revision" || own_failed=1
  own_check "$revision scan-input check" "$out/scan_inputs_$revision.log" \
    python3 tests/scan/check_scan_inputs.py "$netlist" || own_failed=1
  own_check "$revision hold-buffer share" "$out/hold_area_$revision.log" \
    env CBN_ODB="$odb" CBN_HOLD_AREA_PCT=8 openroad -no_init -no_splash -threads 1 -exit scripts/hold_area.tcl || own_failed=1
  if [[ $verdict == "SIGNOFF PASS"* ]] && [ $own_failed -eq 0 ]; then
    verdicts+=("$revision revision: SIGNED OFF (SIGNOFF PASS, own checks pass)")
  else
    own="own checks pass"
    [ $own_failed -eq 0 ] || own="an own check failed"
    verdicts+=("$revision revision: NOT SIGNED OFF (${verdict%% cloudbank*}, $own)")
    failed=1
  fi
done

for line in "${verdicts[@]}"; do
  echo "signoff revisions: $line"
done
exit $failed
