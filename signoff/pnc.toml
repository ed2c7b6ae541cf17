include = "signoff/pnc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pnc_bist.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# five supply taps a rail on TopMetal2 at the south edge, where the power grid stage places them
[power]
mode = "func"
sources.VDD = [["TopMetal2", 115.32, 1.00], ["TopMetal2", 415.32, 1.00], ["TopMetal2", 815.32, 1.00], ["TopMetal2", 1115.32, 1.00], ["TopMetal2", 1415.32, 1.00]]
sources.VSS = [["TopMetal2", 265.32, 1.00], ["TopMetal2", 565.32, 1.00], ["TopMetal2", 965.32, 1.00], ["TopMetal2", 1265.32, 1.00], ["TopMetal2", 1565.32, 1.00]]
