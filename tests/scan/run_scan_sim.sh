#!/usr/bin/env bash
# Scan shift simulation of a gate netlist
set -euo pipefail

fail() {
  echo "scan sim: FAIL $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: run_scan_sim.sh NETLIST CHAIN_FILE [BUILD_DIR]"
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cd "$(dirname "$0")/../.."
out=$(realpath -m "${3:-build/scan_sim}")
here=tests/scan
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Check tools and inputs
for tool in verilator yosys awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(verilator --version)
case "$version" in
  "Verilator 5."*) ;;
  *) fail "$(command -v verilator) is not Verilator 5: $version" ;;
esac
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$chains" ] || fail "chain file $chains is missing or empty"
[ -s "$cells_lib" ] || fail "cell library $cells_lib is missing"
mkdir -p "$out"
start=$(date +%s)

# Read the chain file: eight chains in order, each flop once, and the latency that the clock edges give.
# Times count in half periods: the bench drives and samples at the falling edge, a rising-edge flop
# loads at the next even time, a falling-edge flop at the next odd one, and a lockup latch adds nothing.
echo "scan sim: reading $chains"
awk '
  /^#/ || /^[[:space:]]*$/ { next }
  {
    if (NF != 6 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^(flop|lockup)$/ || $5 !~ /^(rise|fall)$/) {
      printf "scan sim: FAIL chain file line %d is not understood: %s\n", NR, $0; bad = 1; exit 1
    }
    if ($2 != next_position[$1] + 0) {
      printf "scan sim: FAIL chain file line %d: chain %d position %d follows %d\n", NR, $1, $2, next_position[$1] - 1
      bad = 1; exit 1
    }
    next_position[$1]++
    if ($3 == "lockup") next
    name = $6
    gsub(/\\/, "", name)
    if (name in listed) { printf "scan sim: FAIL chain file line %d lists %s twice\n", NR, name; bad = 1; exit 1 }
    listed[name] = 1
    if (!($1 in time)) time[$1] = 1
    if ($5 == "rise") time[$1] = time[$1] % 2 ? time[$1] + 1 : time[$1] + 2
    else time[$1] = time[$1] % 2 ? time[$1] + 2 : time[$1] + 1
    flops[$1]++
    if ($5 == "fall") falling[$1]++
  }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in flops)) { printf "scan sim: FAIL chain file has no flop in chain %d\n", chain; exit 1 }
      sample = time[chain] % 2 ? time[chain] + 2 : time[chain] + 1
      printf "%d %d %d %d\n", chain, flops[chain], (sample - 1) / 2, falling[chain] + 0
    }
    for (name in listed) print name > "'"$out"'/chain_flops.txt"
  }
' "$chains" > "$out/latency.txt" || { grep "^scan sim:" "$out/latency.txt"; exit 1; }
plusargs=()
while read -r chain flops latency falling; do
  echo "scan sim: chain $chain has $flops flops ($falling on the falling edge), expected latency $latency cycles"
  plusargs+=("+latency$chain=$latency")
done < "$out/latency.txt"

# Match the chain file against the netlist's scan flops
echo "scan sim: matching the chain file against $netlist"
awk -v listed="$out/chain_flops.txt" '
  BEGIN { while ((getline name < listed) > 0) { chained[name] = 1; total++ } }
  $1 ~ /^sg13g2_sdf/ {
    name = $2
    sub(/^\\/, "", name)
    flops++
    if (!(name in chained)) { if (missing < 5) printf "scan sim: flop %s is in no chain\n", name; missing++ }
    else found++
  }
  END {
    if (missing || found != total || flops == 0) {
      printf "scan sim: FAIL the netlist has %d scan flops, %d of them in no chain, and the chain file lists %d\n", flops, missing, total
      exit 1
    }
    printf "scan sim: %d scan flops, every one in the chain file\n", flops
  }
' "$netlist"

# Write the cell models from the Liberty view; the clock gate comes from its own model
echo "scan sim: writing cell models"
yosys -q -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $out/cells.v" > "$out/yosys.log" 2>&1 \
  || fail "yosys could not write the cell models, see $out/yosys.log"

# Compile the netlist, the models and the bench
echo "scan sim: compiling with Verilator"
verilator --binary --timing -j 4 --top-module cbn_scan_tb -Mdir "$out/obj" -o cbn_scan_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  "$out/cells.v" "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" "$here/cbn_scan_tb.sv" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "Verilator stopped, see $out/compile.log"; }
compiled=$(date +%s)
echo "scan sim: compiled in $((compiled - start)) s"

# Shift and judge the closing line, so that a crash is never a pass
status=0
"$out/obj/cbn_scan_sim" "${plusargs[@]}" 2>&1 | tee "$out/sim.log" || status=$?
echo "scan sim: simulated in $(($(date +%s) - compiled)) s"
if [ "$status" -ne 0 ] || ! grep -q "^scan sim: PASS 8 chains$" "$out/sim.log"; then
  fail "see $out/sim.log"
fi
