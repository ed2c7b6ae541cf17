# Commands of the tools that run each step. The flow's scripts keep to OpenROAD's commands, so another
# place-and-route tool that takes them can stand in here.

SYNTH = gatesyn tools/synth.tcl
SYNTH_UNITS = gatesyn tools/synth_units.tcl
PNR = laypnr -exit -threads $(THREADS)
PNR_HOOKS = tools/hooks
EQUIV = tools/equiv.sh
