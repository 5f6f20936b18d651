#!/usr/bin/env bash
# APB access cut by a skewed NoC reset, in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."
# APB_RESET_RTL names another RTL folder, APB_RESET_OUT the output folder
rtl=${APB_RESET_RTL:-rtl}
out=${APB_RESET_OUT:-build/apb_reset}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# find the tools and the clock-gate cell models
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "apb_reset: $tool not found"
    exit 1
  fi
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  if [ ! -e "$file" ]; then
    echo "apb_reset: cell model $file not found"
    exit 1
  fi
done
mkdir -p "$out"

# compile the APB block with its synchronizers and the clock gate
echo "apb_reset: compiling cbn_apb_regs from $rtl"
iverilog -g2012 -DFUNCTIONAL -o "$out/apb_reset.vvp" -s cbn_apb_reset_tb \
  "$rtl/cbn_apb_regs.sv" "$rtl/cbn_sync.sv" "$rtl/cbn_clock_gate.sv" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tests/apb_reset/cbn_apb_reset_tb.sv

# run and judge the closing line
echo "apb_reset: running"
vvp -n "$out/apb_reset.vvp" | tee "$out/apb_reset.log"
grep -Eq "^apb_reset: [1-9][0-9]* cases, 0 failed$" "$out/apb_reset.log"
