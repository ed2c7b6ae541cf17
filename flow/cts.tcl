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

# The tree of clk is rooted at the core's centre: a buffer at the port drives the trunk to a buffer there,
# which takes every sink of the port's net.
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set entry [odb::dbInst_create $block [[ord::get_db] findMaster $clock_entry_buffer] clock_entry]
$entry setLocation [$core xMin] [$port_box yMin]
$entry setPlacementStatus PLACED
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_root]
$root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set root_net [odb::dbNet_create $block clock_centre]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm X] connect $trunk_net
[$root findITerm A] connect $trunk_net
[$root findITerm X] connect $root_net
detailed_placement

# The builder prices the nets above the leaves by the values of Metal2 and Metal3, and ignores set_wire_rc
# -clock. The platform's values there are three to six times the extracted resistance. The layers' values
# stay for the rest of the stage, so the macro taps are picked on the same wires, while data and leaf nets
# keep the signal figure of set_wire_rc.
foreach {layer resistance capacitance} $clock_wire_rc {
    set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] -capacitance [expr {$capacitance / 1000.0}]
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
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_advance}]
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

# Each macro is fed by two buffers: one beside the driver of the tap that it takes, so that the register
# tree's net carries only a short stub, and one at the macro's clock pins. A tap is picked by the arrival
# that it would give at the pins, with the trunk wire between the buffers counted. Macros within
# macro_clock_share of each other share the first buffer.
proc tap_loads {net self} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $self} { incr loads }
    }
    return $loads
}

proc pick_tap {candidates x0 y0 bias self} {
    global macro_clock_buffer_delay macro_clock_wire_delay target dbu clock_max_fanout
    set best ""
    foreach entry $candidates {
        lassign $entry out arrival
        if {[tap_loads [$out getNet] $self] >= $clock_max_fanout} continue
        lassign [[$out getInst] getLocation] bx by
        set length [expr {(abs($bx - $x0) + abs($by - $y0)) / double($dbu) / 1000.0}]
        set expected [expr {$arrival + $macro_clock_buffer_delay + $macro_clock_wire_delay * $length + $bias}]
        set cost [expr {abs($expected - $target) + 0.05 * $length}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list [$out getNet] $cost $expected] }
    }
    if {$best eq ""} { error "macro clocks: no tap found" }
    return $best
}

set groups {}
foreach {inst pins} $macro_clocks {
    set pin_box [[lindex $pins 0 0] getBBox]
    set x0 [$pin_box xMin]
    set y0 [$pin_box yMin]
    set candidates [dict get $taps [[lindex $pins 0 1] getName]]
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy group_candidates members
        if {abs($gx - $x0) + abs($gy - $y0) < $macro_clock_share * $dbu && $group_candidates eq $candidates} {
            lappend members [list $inst $pins]
            lset groups $i [list $gx $gy $group_candidates $members]
            set joined 1
            break
        }
    }
    if {!$joined} { lappend groups [list $x0 $y0 $candidates [list [list $inst $pins]]] }
}

# A repeater halfway along the trunk keeps its transition within the clock limit.
proc hang_trunk {root repeater tap gx gy} {
    set iterm [$root findITerm A]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    foreach driver [$tap getITerms] {
        if {[$driver isOutputSignal]} { lassign [[$driver getInst] getLocation] x y }
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    $repeater setLocation [expr {($x + $gx) / 2}] [expr {($y + $gy) / 2}]
    $repeater setPlacementStatus PLACED
    $iterm connect $tap
}

set root_master [[ord::get_db] findMaster $macro_clock_root_buffer]
set leaf_master [[ord::get_db] findMaster $macro_clock_buffer]
set trunks {}
set leaf 0
foreach group $groups {
    lassign $group gx gy candidates members
    set index [llength $trunks]
    set root [odb::dbInst_create $block $root_master macro_clock_root_$index]
    lassign [pick_tap $candidates $gx $gy 0.0 $root] tap cost expected
    set trunk_net [odb::dbNet_create $block macro_clock_trunk_$index]
    $trunk_net setSigType CLOCK
    [$root findITerm X] connect $trunk_net
    set repeater [odb::dbInst_create $block $root_master macro_clock_repeater_$index]
    [$repeater findITerm A] connect $trunk_net
    set trunk_net [odb::dbNet_create $block macro_clock_feed_$index]
    $trunk_net setSigType CLOCK
    [$repeater findITerm X] connect $trunk_net
    foreach member $members {
        lassign $member inst pins
        set pin_box [[lindex $pins 0 0] getBBox]
        set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$leaf]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block macro_clock_$leaf]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $trunk_net
        [$buffer findITerm X] connect $net
        foreach entry $pins { [lindex $entry 0] connect $net }
        incr leaf
    }
    hang_trunk $root $repeater $tap $gx $gy
    lappend trunks [list $root $tap $expected $gx $gy $candidates $repeater]
}

# arrival at the first macro clock pin below a trunk's root, through its buffers
proc trunk_arrival {root} {
    set cell $root
    while 1 {
        set next ""
        foreach pin [[[$cell findITerm X] getNet] getITerms] {
            if {[$pin getInst] eq $cell || ![$pin isInputSignal]} continue
            set next [$pin getInst]
            break
        }
        if {$next eq ""} { return "" }
        if {[[$next getMaster] isBlock]} {
            return [slow_arrival [get_pins [$next getName]/[[$pin getMTerm] getName]]]
        }
        set cell $next
    }
}

estimate_parasitics -placement

# The trunk's real delay differs from the estimate by its route and loads, so each trunk is moved once
# to the tap that its measured error calls for.
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_advance}]
set corrected {}
foreach trunk $trunks {
    lassign $trunk root tap expected gx gy candidates repeater
    set bias [expr {[trunk_arrival $root] - $expected}]
    lassign [pick_tap $candidates $gx $gy $bias $root] tap cost expected
    hang_trunk $root $repeater $tap $gx $gy
    lset trunk 1 $tap
    lset trunk 2 $expected
    lappend corrected $trunk
}
set trunks $corrected
estimate_parasitics -placement

set target [expr {[mean_clock_arrival clk slow] - $macro_clock_advance}]
puts [format "macro clocks: registers at %.3f ns, macros aimed at %.3f ns" [mean_clock_arrival clk slow] $target]
foreach trunk $trunks {
    lassign $trunk root tap expected
    puts [format "macro clocks: %s from %s, expected at %.3f ns, reached at %.3f ns" [$root getName] [$tap getName] \
        $expected [trunk_arrival $root]]
}
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again once it stands
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
repair_electrical $slew_margin $cap_margin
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
report_check_types -max_slew > $::env(FLOW_REPORTS)/5_cts_slew.rpt

run_hook cts
save_stage 5_cts
