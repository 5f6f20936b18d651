# Cloudbank-NOC sign-off, base revision

include = ["signoff/cloudbank_noc.limits.toml", "signoff/cloudbank_noc.common.toml", "signoff/cloudbank_noc.power.toml"]

# the frozen RTL and its synthesis
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "shift" }

# guardian count past saturation: one run of about 212,000 cycles, kept out of the bench and so out of
# gatesim, which repeats every bench run eight times on the netlists
[[extra_bench]]
top = "cbn_tb"
files = ["model/cbn_model_pkg.sv", "tb/cbn_tb_map_pkg.sv", "tb/cbn_tb.sv"]
inc = ["tb"]
plusargs = ["+test=guard_saturation"]
