source flow/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The macros' clock pins are taken off the clock before the tree is built and hung on it afterwards,
# earlier than the registers by about macro_clock_advance: the 5.3 ns read gains that time, and the macro
# inputs' hold of up to 1.07 ns is covered without hold cells.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    if {[llength $pins]} { lappend macro_clocks $inst $pins }
}

# Leaves of eight at most, because the kit's fanout limit binds the tree too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_size 8 \
    -max_skew $clock_max_skew

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    foreach line [split $text \n] {
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# the buffers of each macro's clock net, found from its root through buffers alone
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_advance - $macro_clock_buffer_delay}]
puts [format "macro clocks: registers at %.3f ns, macros aimed at %.3f ns" [mean_clock_arrival clk slow] $target]
set taps {}
foreach {inst pins} $macro_clocks {
    foreach entry $pins {
        set root [lindex $entry 1]
        if {[dict exists $taps [$root getName]]} continue
        set found {}
        set nets [list $root]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
                set out [$cell findITerm X]
                set arrival [slow_arrival [get_pins [$cell getName]/X]]
                if {$arrival ne ""} { lappend found [list $out $arrival] }
                lappend nets [$out getNet]
            }
        }
        dict set taps [$root getName] $found
    }
}

set index 0
foreach {inst pins} $macro_clocks {
    set pin_box [[lindex $pins 0 0] getBBox]
    set x0 [$pin_box xMin]
    set y0 [$pin_box yMin]
    set best ""
    foreach entry [dict get $taps [[lindex $pins 0 1] getName]] {
        lassign $entry out arrival
        lassign [[$out getInst] getLocation] bx by
        set cost [expr {abs($arrival - $target) + 0.0002 * (abs($bx - $x0) + abs($by - $y0)) / double($dbu)}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $out $cost $arrival] }
    }
    set source [expr {$best eq "" ? [lindex $pins 0 1] : [[lindex $best 0] getNet]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach entry $pins { [lindex $entry 0] connect $net }
    puts [format "macro clocks: %s from %s at %.3f ns" [$inst getName] [$source getName] [lindex $best 2]]
    incr index
}
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again once it stands
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 \
    > $::env(FLOW_REPORTS)/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end > $::env(FLOW_REPORTS)/5_cts_hold.rpt

run_hook cts
save_stage 5_cts
