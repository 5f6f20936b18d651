#!/usr/bin/env bash
# Workload activity of a gate netlist
set -euo pipefail

fail() {
  echo "workload activity: FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: workload_activity.sh NETLIST OUT"
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
out_named=$(realpath -ms "$2")
cd "$(dirname "$0")/.."
root=$(pwd -P)
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8

# Check tools and inputs
for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(verilator --version)
case "$version" in
  "Verilator 5."*) ;;
  *) fail "$(command -v verilator) is not Verilator 5: $version" ;;
esac
verilator --help 2>/dev/null | grep -q -- "--trace-saif" || fail "$version has no --trace-saif"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$cells_lib" ] || fail "cell library $cells_lib is missing"

# Keep generated files out of the sources: build/ or a folder outside the work tree
for path in "$out" "$out_named"; do
  case "$path/" in
    "$root"/build/*) ;;
    "$root"/*) fail "output folder $2 is inside the sources of $root" ;;
  esac
done

# List the bench sources from design.json
mapfile -t bench < <(python3 -c '
import json, sys
bench = json.load(open("design.json"))["bench"]
if bench["top"] != "cbn_tb":
    sys.exit("bench top is %s, not cbn_tb" % bench["top"])
for name in bench["files"]:
    print("file " + name)
for name in bench["inc"]:
    print("inc " + name)
') || fail "design.json has no readable bench entry"
sources=()
includes=()
for entry in "${bench[@]}"; do
  case "$entry" in
    "file "*) sources+=("$root/${entry#file }") ;;
    "inc "*) includes+=("-I$root/${entry#inc }") ;;
  esac
done
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no bench file"
for file in "${sources[@]}" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
  [ -s "$file" ] || fail "source $file is missing"
done
mkdir -p "$out"
start=$(date +%s)

# Write the cell models from the Liberty view; the clock gate comes from the scan bench's model
echo "workload activity: writing cell models from $(basename "$cells_lib")"
yosys -q -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $out/cells.v" > "$out/yosys.log" 2>&1 \
  || fail "yosys could not write the cell models, see $out/yosys.log"

# Wrap the bench so that the DUT's activity goes to a SAIF file
cat > "$out/cbn_power_top.sv" << 'EOF'
module cbn_power_top;
  cbn_tb tb ();

  initial begin
    string saif;
    if (!$value$plusargs("saif=%s", saif)) saif = "activity.saif";
    $dumpfile(saif);
    $dumpvars(0, tb.dut);
  end

  final $display("POWER simulated %0.3f ns", $realtime);
endmodule
EOF

# Compile the netlist, the models and the bench
#
# Keep -fno-gate: with any trace option, Verilator 5.046 stops in V3Localize ("AstVarRef not under function")
# on the bench, and turning off its gate optimization is the one switch short of -O0 that avoids it.
echo "workload activity: compiling $netlist with Verilator on 4 jobs"
if ! verilator --binary --timing --trace-saif -fno-gate -j 4 --build-jobs 4 --timescale 1ns/1ps \
    --top-module cbn_power_top -Mdir "$out/obj" -o cbn_power_sim \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING "${includes[@]}" \
    "$out/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" "${sources[@]}" "$out/cbn_power_top.sv" > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  fail "Verilator stopped, see $out/compile.log"
fi
compiled=$(date +%s)
echo "workload activity: compiled in $((compiled - start)) s"

# Run the workload test and judge the bench's own closing line, so that a crash is never a pass
echo "workload activity: running +test=workload +period_ns=$period_ns"
rm -f "$out/activity.saif" "$out/activity_run.saif"
status=0
(cd "$out" && "$out/obj/cbn_power_sim" +test=workload "+period_ns=$period_ns" "+saif=$out/activity_run.saif") \
  > "$out/sim.log" 2>&1 || status=$?
finished=$(date +%s)
echo "workload activity: simulated in $((finished - compiled)) s"
grep "^BENCH\|^FIGURE" "$out/sim.log" | tail -5
last=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$out/sim.log" | grep -v "^POWER" | tail -n 1)
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $out/sim.log"
grep -q "^BENCH run workload, clk_noc period $period_ns.000 ns$" "$out/sim.log" \
  || fail "the log does not show the workload test at $period_ns ns, see $out/sim.log"
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/sim.log"; then
  fail "the workload test did not pass, see $out/sim.log"
fi

# Report the simulated time and cycles
cycles=$(sed -n 's/^FIGURE cycles \([0-9][0-9]*\)$/\1/p' "$out/sim.log")
simulated=$(sed -n 's/^POWER simulated \([0-9.][0-9.]*\) ns$/\1/p' "$out/sim.log")
[ -n "$cycles" ] || fail "the log has no cycle count"
[ -n "$simulated" ] || fail "the log has no simulated time"
[ -s "$out/activity_run.saif" ] || fail "no SAIF was written"
grep -q "(DURATION" "$out/activity_run.saif" || fail "$out/activity_run.saif has no DURATION"

# Publish the SAIF only now, so that a failed run leaves none for make to take as done
mv "$out/activity_run.saif" "$out/activity.saif"
printf 'netlist\t%s\nsaif\t%s\nsimulated_ns\t%s\ncycles\t%s\ncompile_s\t%s\nrun_s\t%s\n' \
  "$netlist" "$out/activity.saif" "$simulated" "$cycles" "$((compiled - start))" "$((finished - compiled))" \
  > "$out/activity.tsv"
size=$(du -h "$out/activity.saif" | cut -f1)
echo "workload activity: PASS $cycles clk_noc cycles, $simulated ns simulated, $size of SAIF"
