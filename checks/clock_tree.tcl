set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {slow slow_1p08V_125C typical typ_1p20V_25C}

read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$library.lib
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$library.lib
    }
}
read_sdc constraints/pnc_func.sdc
source $platform_dir/setRC.tcl

# The tree is judged without the OCV derates, which would count as skew. The self-test clock gate stays
# closed while bist_mode is held low, so its registers are timed with that input free.
unset_timing_derate
unset_case_analysis [get_ports bist_mode]
set_propagated_clock [all_clocks]

# sign-off's extracted parasitics where a run gives them, else the placement estimate
set parasitics "placement estimate"
foreach corner [dict keys $corners] {
    set key CHECK_SPEF_[string toupper $corner]
    if {[info exists ::env($key)]} {
        read_spef -corner $corner $::env($key)
        set parasitics "extracted"
    }
}
if {$parasitics ne "extracted"} {
    estimate_parasitics -placement
}

proc rise_arrival {pin corner clock} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    foreach line [split $text \n] {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return $late
        }
    }
    return ""
}

set out [open $::env(CHECK_ARRIVALS) w]
puts $out "# parasitics: $parasitics"
puts $out "clock\tcorner\tsink\tpin\tarrival_ns"
foreach clock {clk reg_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
        foreach corner [dict keys $corners] {
            puts $out "$clock\t$corner\t$kind\t[get_full_name $pin]\t[rise_arrival $pin $corner $clock]"
        }
    }
}
close $out
