# release 3.2: CLAMP_HIGH and the new ID, made in metal on release 3.1's spare cells
[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# the drain run of the patched bench, as in release 3.1's configurations
[[extra_bench]]
top = "pnc_tb"
files = ["build/eco/src/tb/pnc_tb.sv"]
plusargs = ["+test=drain +case_root=build/eco/src/tests/cases"]

# Mutants are drawn in the units that the change touches. Every other module is release 3.1's, whose own
# configurations draw them. A module inside a kept one is kept with it and is not listed, because an entry
# for a module with no instance of its own fails the check (the memory wrappers and pnc_ring).
[[mutants.keep]]
module = "pnc_clock_gate"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_clock_mux"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_sync"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_reset_sync"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_sample_in"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_cordic_vec"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_phase_acc"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_history"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_farrow"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_rotator"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_deskew"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_regport"
reason = "unchanged since release 3.1"

[[mutants.keep]]
module = "pnc_mbist"
reason = "unchanged since release 3.1"

# Only metal and vias below the supply grid's own layers may change, on the layout that run 95 signed off.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

# the ECO's own bounds (specification, Release 3.2 ECO)
[[goal]]
figure = "cells_added"
max = 0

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
max = 28
