#!/usr/bin/env bash
# Bad input for the scan shift simulation: one chain link cut
set -euo pipefail

[ $# -eq 2 ] || { echo "scan cut: usage: scan_cut_link.sh NETLIST CHAIN_FILE"; exit 1; }
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
out=build/scan_cut
mkdir -p "$out"

# Pick the flop in the middle of chain 3
flop=$(awk '$1 == 3 && $3 == "flop" { name[n++] = $6 } END { if (n) print name[int(n / 2)] }' "$chains")
[ -n "$flop" ] || { echo "scan cut: FAIL no flop found in chain 3 of $chains"; exit 1; }
flop=${flop//\\/}
echo "scan cut: opening the scan input of $flop"

# Open that flop's SCD connection in a copy of the netlist
awk -v target="\\$flop" '
  $1 ~ /^sg13g2_/ { inside = ($2 == target) }
  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); cut++; inside = 0 }
  { print }
  END { if (cut != 1) { printf "scan cut: FAIL %d SCD connections cut\n", cut > "/dev/stderr"; exit 1 } }
' "$netlist" > "$out/cut.v"

# Run the simulation, which must fail on chain 3
status=0
tests/scan/run_scan_sim.sh "$out/cut.v" "$chains" "$out/sim" > "$out/run.log" 2>&1 || status=$?
grep "FAIL" "$out/run.log" || true
if [ "$status" -ne 0 ] && grep -q "^scan sim: FAIL chain 3:" "$out/run.log"; then
  echo "scan cut: caught"
else
  echo "scan cut: FAIL the cut link was not caught, see $out/run.log"
  exit 1
fi
