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
read_spef $::env(FLOW_SPEF)

# The view is written from the plain constraints of its mode and corner, less what the integrator applies
# at the top: the board's driving cell, whose delay would be counted into every arc, the output load, the
# derates and the uncertainty.
set input [open $::env(VIEW_SDC)]
set output [open $::env(VIEW_SDC_OUT) w]
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^set_(driving_cell|load|timing_derate|clock_uncertainty)\s} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
puts "timing view: $dropped lines of the top's side left out of $::env(VIEW_SDC_OUT)"
read_sdc $::env(VIEW_SDC_OUT)

set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name pnc $::env(VIEW_LIB)
