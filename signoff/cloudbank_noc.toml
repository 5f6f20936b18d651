# Cloudbank-NOC sign-off, base revision

include = ["signoff/cloudbank_noc.limits.toml", "signoff/cloudbank_noc.common.toml", "signoff/cloudbank_noc.power.toml"]

[files]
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
