source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set cell_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one grade and corner a session, on the parasitics that sign-off timed
read_db $::env(FLOW_IN)
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_library.lib
foreach macro $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_library.lib
}
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# worst setup and hold through each pin of the change's cells, and the transition at each
set cells [lsearch -all -inline -not [split [read [open $::env(ECO_CELLS)]] \n] {}]
set table [open $::env(VIEW_SLACKS) w]
foreach name [concat $cells $::env(ECO_REGISTERS)] {
    set name [string map {[ \\[ ] \\]} $name]
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ne "input"} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set slew [get_property $pin slew_max]
        puts $table [format "%-40s %-6s setup %8s hold %8s slew %s" $name [get_property $pin lib_pin_name] $setup $hold $slew]
    }
}
close $table
report_checks -path_delay max -through [get_pins -of_objects [get_cells $cells]] -group_path_count 5 -digits 3 \
    > $::env(VIEW_SLACKS).max.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $cells]] -group_path_count 5 -digits 3 \
    > $::env(VIEW_SLACKS).min.rpt
