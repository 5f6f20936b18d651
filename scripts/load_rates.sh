#!/usr/bin/env bash
# Register load rates of a bench run
set -u

cd "$(dirname "$0")/.."
build=${LOAD_RATES_BUILD:-build/load_rates}
run=${LOAD_RATES_TEST:-workload}
top=${LOAD_RATES_TOP:-40}
mkdir -p "$build"

fail() {
  echo "load rates: FAIL $1"
  exit 1
}

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Collect the sources in the bench's order, package first
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
rtl=(rtl/cbn_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cbn_pkg.sv ] || rtl+=("$file")
done
for file in "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib" \
    "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v"; do
  [ -e "$file" ] || fail "kit file $file not found"
done
libs="read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
libs+=" read_liberty -lib $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib;"
libs+=" read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib;"

# List the instances, then the flops of the flattened design
echo "load rates: elaborating ${#rtl[@]} RTL files"
if ! yosys -q -l "$build/modules.log" -p "$libs read_slang ${rtl[*]} --top cloudbank_noc --keep-hierarchy;
    hierarchy -top cloudbank_noc; tee -q -o $build/modules.txt ls" > /dev/null 2>&1; then
  tail -20 "$build/modules.log"
  fail "yosys could not list the instances"
fi
if ! yosys -q -l "$build/design.log" -p "$libs read_slang ${rtl[*]} --top cloudbank_noc;
    hierarchy -top cloudbank_noc; proc; flatten; memory_map; opt_clean; write_json $build/design.json" \
    > /dev/null 2>&1; then
  tail -20 "$build/design.log"
  fail "yosys could not elaborate the design"
fi
python3 scripts/load_rates.py registers "$build/design.json" "$build/modules.txt" "$build/registers.json" \
  || fail "no register list"

# Probe every register and gate enable from a top above the bench
python3 scripts/load_rates.py probe "$build/registers.json" "$build/cbn_load_rates.sv" || fail "no probe top"

# Build the bench with the probes, tracing the probe top alone
echo "load rates: building the bench in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --trace --trace-depth 1 \
    --timescale 1ns/1ps +define+FUNCTIONAL -Itb --top-module cbn_load_rates \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 --Mdir "$build/obj" -o cbn_load_rates \
    "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$cells/verilog/sg13g2_udp.v" "$cells/verilog/sg13g2_stdcell.v" "${rtl[@]}" \
    model/cbn_model_pkg.sv tb/cbn_tb_map_pkg.sv tb/cbn_tb.sv "$build/cbn_load_rates.sv" \
    > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  fail "the bench did not build"
fi
# A probe of the wrong width would be cut silently
if grep -q "%Warning-WIDTH.*cbn_load_rates.sv" "$build/build.log"; then
  grep "%Warning-WIDTH.*cbn_load_rates.sv" "$build/build.log" | head -5
  fail "a probe does not match its register's width"
fi
echo "load rates: built in $(( $(date +%s) - start )) s"

# Run the bench test and keep its pass line
echo "load rates: running $run"
rm -f "$build/$run.vcd"
timeout 600 "$build/obj/cbn_load_rates" "+test=$run" +period_ns=8 "+vcd=$build/$run.vcd" > "$build/$run.log" 2>&1
status=$?
last=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$build/$run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
    || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/$run.log"; then
  tail -20 "$build/$run.log"
  fail "the $run run did not pass (status $status, last line '$last')"
fi
[ -s "$build/$run.vcd" ] || fail "the $run run left no dump"
echo "load rates: $run passed, dump of $(du -h "$build/$run.vcd" | cut -f1)"

# Compute the rates
python3 scripts/load_rates.py rates "$build/registers.json" "$build/$run.vcd" --table "$build/load_rates.json" \
  --top "$top" ${LOAD_RATES_GATES:+--gates "$LOAD_RATES_GATES"} | tee "$build/load_rates.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the rates could not be computed"
echo "load rates: PASS, table in $build/load_rates.txt"
