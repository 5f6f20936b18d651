#!/usr/bin/env bash
# Cloudbank-NOC testbench runner
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# Collect the sources: SRAM and clock-gate models from the kit, package first
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=(
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
cell_models=${BENCH_CELL_MODELS:-"$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"}
for cell in $cell_models; do
  if [ ! -e "$cell" ]; then
    echo "run_bench: cell model $cell not found"
    exit 1
  fi
  sources+=("$cell")
done
# BENCH_SRC names another folder with rtl/, model/ and tb/ (the patched copy of make fix-src)
src=${BENCH_SRC:-.}
sources+=("$src/rtl/cbn_pkg.sv")
for file in "$src"/rtl/*.sv; do
  [ "$file" = "$src/rtl/cbn_pkg.sv" ] || sources+=("$file")
done
sources+=("$src/model/cbn_model_pkg.sv" "$src/tb/cbn_tb_map_pkg.sv" "$src/tb/cbn_tb.sv")

# Build with the sign-off split and optimization
echo "run_bench: building $src in $build"
build_start=$(date +%s)
if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL "-I$src/tb" --top-module cbn_tb \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 \
    --Mdir "$build/obj" -o cbn_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "run_bench: build failed"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - build_start )) s"

# Run every entry, or the ones named on the command line
runs=(workload rate_fast rate_slow state_ports event_rings check_rules swap guardian time_base resets links short_slots)
[ $# -gt 0 ] && runs=("$@")
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  timeout 120 "$build/obj/cbn_tb" "+test=$run" +period_ns=8 > "$build/$run.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own report follows $finish and is not part of the verdict
  last=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$build/$run.log" | tail -n 1)
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/$run.log"; then
    verdict=PASS
  else
    failed=$((failed + 1))
  fi
  printf "%-12s %-4s %6.2f s  %s\n" "$run" "$verdict" "$seconds" "$last"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "run_bench: %d of %d runs failed, %.1f s in all\n" "$failed" "${#runs[@]}" "$total"
[ $failed -eq 0 ]
