source flow/setup.tcl

set mode $::env(CHECK_MODE)
set sdc_file constraints/pnc_$mode.sdc
set hold_margin [dict get $eco_hold_margins $mode]
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "recover: %s setup %.3f ns, hold %.3f ns" $mode $setup $hold]

# The recovered database may not end below the setup bound, or below the input's own figure where that
# was already under it. Hold in these modes is repaired to its margin by the later rounds, so here it
# may only not go below zero: release 4.1's recovery took the self-test's hold from 0.065 to 0.062 ns.
if {[info exists ::env(CHECK_BEFORE)]} {
    set stream [open $::env(CHECK_BEFORE)]
    lassign [read $stream] setup_before hold_before
    close $stream
    set setup_floor [expr {min($recover_setup_margin, $setup_before)}]
    set hold_floor [expr {min(0.0, $hold_before)}]
    if {$setup < $setup_floor - 0.0005 || $hold < $hold_floor - 0.0005} {
        error [format "recover: %s ends below its bounds (setup %.3f ns, hold %.3f ns)" $mode $setup_floor $hold_floor]
    }
} else {
    set stream [open $::env(CHECK_FIGURES) w]
    puts $stream "$setup $hold"
    close $stream
}
