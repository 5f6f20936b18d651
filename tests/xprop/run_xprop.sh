#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
# XPROP_RTL names another RTL folder, with its own output folder
rtl=${XPROP_RTL:-rtl}
out=${XPROP_OUT:-build/xprop}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# compile the RTL with the kit's SRAM models and the clock-gate model
echo "xprop: compiling $rtl"
iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s cbn_xprop_tb \
  "$rtl/cbn_pkg.sv" $(ls "$rtl"/*.sv | grep -v cbn_pkg.sv) "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/xprop/cbn_xprop_tb.sv

# run and judge the closing line
echo "xprop: running"
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"
grep -q "^xprop: 1 passed, 0 failed$" "$out/xprop.log"
