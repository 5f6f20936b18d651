#!/usr/bin/env bash
# Scan inputs in func
set -euo pipefail

fail() {
  echo "scan func: FAIL $*"
  exit 1
}

control=0
args=()
for arg in "$@"; do
  if [ "$arg" = "--control" ]; then control=1; else args+=("$arg"); fi
done
[ ${#args[@]} -ge 2 ] && [ ${#args[@]} -le 3 ] || fail "usage: run_scan_func.sh NETLIST CHAIN_FILE [BUILD_DIR] [--control]"
netlist=$(realpath -m "${args[0]}")
chains=$(realpath -m "${args[1]}")
cd "$(dirname "$0")/../.."
out=$(realpath -m "${args[2]:-build/scan_func}")
here=tests/scan
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in verilator yosys awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$chains" ] || fail "chain file $chains is missing or empty"
[ -s "$cells_lib" ] || fail "cell library $cells_lib is missing"
mkdir -p "$out"
start=$(date +%s)

# Structure first: each scan_in reaches, through buffers and delay cells, only its chain's first SCD
python3 "$here/check_scan_inputs.py" "$netlist" 8 | tee "$out/scan_inputs.log" | tail -1
grep -q "^scan inputs: PASS 8 scan inputs$" "$out/scan_inputs.log" || fail "a scan input reaches more than its chain's first SCD, see $out/scan_inputs.log"

# Shift long enough to empty the longest chain, with a margin for lockup latches and falling-edge flops
longest=$(awk '!/^#/ && NF == 6 && $3 == "flop" { count[$1]++ } END { m = 0; for (c in count) if (count[c] > m) m = count[c]; print m }' "$chains")
[ "$longest" -gt 0 ] || fail "chain file $chains lists no flop"
shift_cycles=$((longest + 16))

# Cell models from the Liberty view, the clock gate from its own model
yosys -q -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $out/cells.v" > "$out/yosys.log" 2>&1 \
  || fail "yosys could not write the cell models, see $out/yosys.log"
echo "scan func: compiling with Verilator"
verilator --binary --timing -j 4 --top-module cbn_scan_func_tb -Mdir "$out/obj" -o cbn_scan_func \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  "$out/cells.v" "$here/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" "$here/cbn_scan_func_tb.sv" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "Verilator stopped, see $out/compile.log"; }
compiled=$(date +%s)
echo "scan func: compiled in $((compiled - start)) s"

# Run, and with --control pass only when the bench sees the loaded scan_in
plusargs=("+shift_cycles=$shift_cycles")
[ "$control" -eq 1 ] && plusargs+=("+control")
status=0
"$out/obj/cbn_scan_func" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep "^scan func:" "$out/sim.log" || true
echo "scan func: simulated in $(($(date +%s) - compiled)) s"
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status, see $out/sim.log"
if [ "$control" -eq 1 ]; then
  if grep -q "^scan func: FAIL [0-9]* of 8 chains differ$" "$out/sim.log"; then
    echo "scan func: control caught: loading scan_in in func changes the shifted state"
  else
    fail "control: the bench found no difference with scan_in loaded, see $out/sim.log"
  fi
else
  grep -q "^scan func: PASS 8 chains$" "$out/sim.log" || fail "see $out/sim.log"
fi
