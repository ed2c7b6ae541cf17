source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}

# setup at the slow corner, hold at both
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macro_masters {
    read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc load_stage {database} {
    read_db $database
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    write_db $::env(FLOW_RESULTS)/$name.odb
    write_def $::env(FLOW_RESULTS)/$name.def
}

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern of $master: [llength $found] found"
    }
    return [lindex $found 0]
}

# The test ports are held by case analysis in every mode, but their nets switch all the same, so the
# electrical repair runs with that lifted.
proc repair_electrical {slew_margin cap_margin} {
    foreach port {test_mode scan_en bist_mode} {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Until the tree is built, the macro clock pins are given the advance that it will build, so that the read
# captures are timed and placed as they will be clocked.
proc advance_macro_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match *_CLK $name]} { lappend pins [get_pins [$inst getName]/$name] }
        }
    }
    set_clock_latency [expr {-$::macro_clock_advance}] $pins
}
