# uncertainty
foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
    set_clock_uncertainty -hold 0.05 $clock
}

# on-chip variation, macros included
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Transition limits, derived in the specification (Transition limits). Data nets are held to the
# Liberty's second table point, where a flop's setup grows by 0.17 ns over a sharp edge; clock nets are
# held tighter, so that the typical corner stays within the 150 ps on register clock pins.
set_max_transition 0.5 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
