include = "signoff/pnc_eco.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# the data transition limit that the constraints set (specification, Transition limits)
[timing]
max_slew_ns = 0.5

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

# the hold-off run, beside the twelve runs of the patched bench
[[extra_bench]]
top = "pnc_tb"
files = ["build/eco/src/tb/pnc_tb.sv"]
plusargs = ["+test=holdoff +case_root=build/eco/src/tests/cases"]

# Mutants are drawn in the changed modules alone. Every other module is release 1.1's, whose own
# configuration draws them, and a module inside a kept one is kept with it.
[[mutants.keep]]
module = "pnc_clock_gate"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_clock_mux"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_reset_sync"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_sample_in"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_cordic_vec"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_phase_acc"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_history"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_farrow"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_rotator"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_deskew"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_regport"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_regs"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "pnc_mbist"
reason = "unchanged since release 1.1"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.pending", "u_regs.request_ack"]
reason = "request and acknowledge of the register port handshake, each into a two-flop pnc_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stable"]
reason = "the core reset reaches the reg_clk side only through u_regport.u_core_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.tag", "u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
to = ["u_regs.copy_tag", "u_regs.copy_write", "u_regs.copy_addr", "u_regs.copy_wdata"]
reason = "held from the taken request until its acknowledge, and copied by the core only once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.copy_tag"]
to = ["u_regport.rdata_out", "u_regport.pending", "u_regport.ack_out"]
reason = "read data and returned tag are held stable by the handshake, and are taken only while the synchronized acknowledge is high"

# five supply taps a rail on TopMetal2 at the south edge, where the power grid stage places them
[power]
mode = "func"
sources.VDD = [["TopMetal2", 115.32, 1.00], ["TopMetal2", 415.32, 1.00], ["TopMetal2", 815.32, 1.00], ["TopMetal2", 1115.32, 1.00], ["TopMetal2", 1415.32, 1.00]]
sources.VSS = [["TopMetal2", 265.32, 1.00], ["TopMetal2", 565.32, 1.00], ["TopMetal2", 965.32, 1.00], ["TopMetal2", 1265.32, 1.00], ["TopMetal2", 1565.32, 1.00]]

# release 1.2 is an ECO on release 1.1's routed database
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_phase_path.u_window.settled$_DFF_PP0_"]
reason = "the hold-off's settled flag is the one new sink of the clock tree, on a leaf of three sinks; the fill taken out where the new cells go is not counted as placement"

# the ECO's own bounds (specification, Release 1.2 ECO)
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
