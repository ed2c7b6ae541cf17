# the layout, signed off at both grades
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The bench allows twelve runs, and the hold-off run took the place of the drain run, whose stream stop
# and last block every other stream run also checks. It still counts for coverage and mutants here.
[[extra_bench]]
top = "pnc_tb"
files = ["tb/pnc_tb.sv"]
plusargs = ["+test=drain"]
