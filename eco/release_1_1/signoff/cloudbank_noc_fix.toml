# Cloudbank-NOC sign-off, base revision with the reset-count change

include = ["signoff/cloudbank_noc_fix.limits.toml", "signoff/cloudbank_noc.common.toml", "signoff/cloudbank_noc.power.toml"]

# the patched RTL of make fix-src and its synthesis by the unchanged script
design = "build/fix/design.json"

# The change applied to the base's final database (make fix-base). The RTL comparison, bench, mutants and
# coverage read the patched copy, and equiv compares the final netlist with the patched RTL's synthesis.
[vars]
fix_build = "build/fix_base"   # signoff run ... -D fix_build=FOLDER for another FIX_BASE_BUILD
fix_start = "build/flow/final.odb"

[files]
synth = "build/fix/flow/synth.v"
odb = "$fix_build/final.odb"
gds = "$fix_build/final.gds"

# What the change may not move. Fill cells give way where a new gate goes, and the frozen check does not
# count fill cells among the start's cells, so no exception is needed for them.
[frozen]
start = "$fix_start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional change of release 1.1 on the released base: one gate and eight moved read pins in each host interface, the gates placed in the space of fill cells, with no start cell moved, resized or removed"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "shift" }

# Cells added, resized or moved: the change's four gates and one antenna diode or repair buffer on each of
# the 44 nets that it touches (doc/flow.rst, "Reset-count change")
[[goal]]
figure = "fix_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 48

# guardian count past saturation, on the patched bench
[[extra_bench]]
top = "cbn_tb"
files = ["build/fix/src/model/cbn_model_pkg.sv", "build/fix/src/tb/cbn_tb_map_pkg.sv", "build/fix/src/tb/cbn_tb.sv"]
inc = ["build/fix/src/tb"]
plusargs = ["+test=guard_saturation"]
