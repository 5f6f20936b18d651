# Cloudbank-NOC sign-off, ECO revision

include = ["signoff/cloudbank_noc_eco.limits.toml", "signoff/cloudbank_noc.common.toml", "signoff/cloudbank_noc.power.toml"]

# the frozen RTL and its synthesis
design = "design.json"

# ECO revision: the base's final database repaired for the tightened limits (make eco-revision). The
# frozen netlist is the base's synthesis, which equiv compares with the final netlist.
[vars]
eco_build = "build/eco"        # signoff run ... -D eco_build=FOLDER for another ECO_BUILD
eco_start = "build/flow/final.odb"

[files]
synth = "build/flow/synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

# What the ECO may not change. The macros and the power grid share their layers with signal wires
# that the ECO routes again, so scripts/frozen_layout.sh compares them with the start database instead,
# as one of the revision's own checks in make signoff (scripts/signoff_revisions.sh).
[frozen]
start = "$eco_start"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "netlist frozen at the base revision; the ECO changes only sizes, buffers and delay cells off the clock tree"

# timing modes
[[mode]]
name = "func"
sdc = ["eco/cloudbank_noc_eco.sdc"]
vars = { CBN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/cloudbank_noc_eco.sdc"]
vars = { CBN_MODE = "shift" }

# ECO size: cells added, resized or moved, at most 4% of the 102,411 placed cells of the base's final
# database (run q05's sign-off)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 4096

# guardian count past saturation: one run of about 212,000 cycles, kept out of the bench and so out of
# gatesim, which repeats every bench run eight times on the netlists
[[extra_bench]]
top = "cbn_tb"
files = ["model/cbn_model_pkg.sv", "tb/cbn_tb_map_pkg.sv", "tb/cbn_tb.sv"]
inc = ["tb"]
plusargs = ["+test=guard_saturation"]
