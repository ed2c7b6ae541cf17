include = ["signoff/pnc.limits.toml", "signoff/pnc_common.toml", "signoff/pnc_layout.toml"]
design = "design.json"

# modes at 150 MHz
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pnc_bist.sdc"]
