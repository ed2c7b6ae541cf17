# the synthesis with every module kept, for the report of cells by unit; its netlist is never laid out
set_keep_hierarchy -all
source [file join [file dirname [info script]] synth.tcl]
