include = ["signoff/pnc_eco_135.limits.toml", "signoff/pnc_common.toml", "signoff/pnc_eco_layout.toml"]
design = "build/eco/src/design_135.json"

# modes at 135 MHz
[[mode]]
name = "func"
sdc = ["constraints/pnc_func_135.sdc"]

# Scan shift runs at 40 ns in both grades and takes nothing from the core clock's period, so the 150 MHz
# grade's file is used as it stands.
[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pnc_bist_135.sdc"]
