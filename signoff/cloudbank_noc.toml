include = "signoff/cloudbank_noc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# message buffers and schedule table
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cloudbank_noc.sdc"]
vars = { CBN_MODE = "shift" }

# own checks, each seen to fail on a planted fault
[[fault]]
name = "xprop_unreset_valid"
patch = "tests/faults/xprop_unreset_valid.patch"
command = "tests/xprop/run_xprop.sh"
says = "0 passed, 1 failed"
