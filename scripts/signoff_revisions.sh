#!/usr/bin/env bash
# Sign-off of built revisions (make signoff)
#
# For each named revision: the signoff command on its configuration, then the project's own checks of its
# final netlist and database: the scan shift simulation, the scan-input check and the hold-buffer share,
# with the four-state reset check on the RTL that the revision carries. The ECO revision also has its
# macros and power grid compared with its start database, the base's final database. Each revision's
# verdict is written to BUILD/signoff_revisions/verdict_REVISION.txt: signed off only with SIGNOFF PASS
# and every own check passing. With --verdicts, the script prints the verdicts of the named revisions
# and fails unless each is signed off.
#
# Usage: scripts/signoff_revisions.sh BUILD REVISION... [-- signoff run options, e.g. -j 8 --record]
#        scripts/signoff_revisions.sh --verdicts BUILD REVISION...
# Revisions: base and eco. ECO_BUILD names the ECO revision's folder, by default BUILD/eco.
set -uo pipefail

verdicts_only=0
if [ "${1:-}" = --verdicts ]; then
  verdicts_only=1
  shift
fi
[ $# -ge 2 ] || { echo "signoff revisions: usage: signoff_revisions.sh [--verdicts] BUILD REVISION... [-- options]"; exit 2; }
build=$1
shift
revisions=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  revisions+=("$1")
  shift
done
[ "${1:-}" = -- ] && shift
cd "$(dirname "$0")/.."
out=$build/signoff_revisions
mkdir -p "$out"

# print the verdicts
if [ $verdicts_only -eq 1 ]; then
  failed=0
  for revision in "${revisions[@]}"; do
    if [ -s "$out/verdict_$revision.txt" ]; then
      line=$(cat "$out/verdict_$revision.txt")
    else
      line="$revision revision: NOT SIGNED OFF (no verdict in $out/verdict_$revision.txt)"
    fi
    echo "signoff revisions: $line"
    [[ $line == *": SIGNED OFF "* ]] || failed=1
  done
  exit $failed
fi

eco_build=${ECO_BUILD:-$build/eco}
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

failed=0
for revision in "${revisions[@]}"; do
  rtl=rtl
  case $revision in
    base)
      config=signoff/cloudbank_noc.toml
      folder=$build/signoff/full
      netlist=$build/flow/final.v
      odb=$build/flow/final.odb
      extra=()
      start=
      ;;
    eco)
      config=signoff/cloudbank_noc_eco.toml
      folder=$build/signoff/eco
      netlist=$eco_build/final.v
      odb=$eco_build/final.odb
      extra=(-D "eco_build=$eco_build" -D "eco_start=$build/flow/final.odb")
      start=$build/flow/final.odb
      ;;
    *)
      echo "signoff revisions: unknown revision $revision"
      exit 2
      ;;
  esac
  rm -f "$out/verdict_$revision.txt"
  echo "signoff revisions: $revision: signoff run $config"
  verdict=$(run_signoff "$config" "$folder" "$out/signoff_$revision.log" "${extra[@]}" "$@")
  echo "signoff revisions: $revision: $verdict"
  own_failed=0
  own_check "$revision four-state reset check ($rtl)" "$out/xprop_$revision.log" \
    env XPROP_RTL="$rtl" XPROP_OUT="$out/xprop_$revision" tests/xprop/run_xprop.sh || own_failed=1
  own_check "$revision scan shift simulation" "$out/scan_sim_$revision.log" \
    tests/scan/run_scan_sim.sh "$netlist" "$chains" "$out/scan_sim_$revision" || own_failed=1
  own_check "$revision scan-input check" "$out/scan_inputs_$revision.log" \
    python3 tests/scan/check_scan_inputs.py "$netlist" || own_failed=1
  own_check "$revision hold-buffer share" "$out/hold_area_$revision.log" \
    env CBN_ODB="$odb" CBN_HOLD_AREA_PCT=8 openroad -no_init -no_splash -threads 1 -exit scripts/hold_area.tcl || own_failed=1
  if [ -n "$start" ]; then
    own_check "$revision macros and power grid against the start" "$out/frozen_layout_$revision.log" \
      scripts/frozen_layout.sh "$start" "$odb" || own_failed=1
  fi
  if [[ $verdict == "SIGNOFF PASS"* ]] && [ $own_failed -eq 0 ]; then
    line="$revision revision: SIGNED OFF (SIGNOFF PASS, own checks pass)"
  else
    own="own checks pass"
    [ $own_failed -eq 0 ] || own="an own check failed"
    line="$revision revision: NOT SIGNED OFF (${verdict%% cloudbank*}, $own)"
    failed=1
  fi
  echo "$line" > "$out/verdict_$revision.txt"
  echo "signoff revisions: $line"
done
exit $failed
