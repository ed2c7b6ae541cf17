source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set cell_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# One corner a session, since a view written with several loaded takes the slow corner's delays.
read_db $::env(FLOW_IN)
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_library.lib
foreach macro $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_library.lib
}

# The integrator's own drivers stand at the ports, so the board's driving cell is left out of the view,
# and so are the derates and uncertainty that the integrator applies at the top.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name pnc_$corner -cell_name pnc $::env(VIEW_LIB)
