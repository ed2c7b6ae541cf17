source flow/setup.tcl
source flow/eco_settings.tcl

# release 1.2: the window delay hold-off, added to release 1.1's routed database
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
read_spef $::env(FLOW_SPEF)

# The router follows every net that changes from here on, and reroutes only those.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The comparison of the two synthesized netlists must name exactly the registers that this change
# touches, or the script is out of date with the RTL.
set expected {
    {differs u_phase_path.u_window.first$_DFFE_PP1P_}
    {differs u_phase_path.u_window.wd_ready$_DFF_PP0_}
    {added u_phase_path.u_window.settled$_DFF_PP0_}
}
set found {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
    if {[regexp {^(differs|added|removed) (\S+)} $line -> kind name]} { lappend found "$kind $name" }
}
close $changes
if {[lsort $found] ne [lsort $expected]} {
    error "the synthesized netlists differ in other registers than the change: $found"
}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} { error "no instance $name" }
    return $found
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc mean {points} {
    set x 0
    set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# the cells of release 1.1, with their placement status, to lock them and to count what changed
set before {}
foreach cell [$block getInsts] {
    dict set before [$cell getName] [$cell getPlacementStatus]
}

# Every release 1.1 cell stays where it is while the change is placed and repaired.
foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] ne "CORE_SPACER"} { $cell setPlacementStatus LOCKED }
}

# the loads and sources of the change
set wd_ready [inst {u_phase_path.u_window.wd_ready$_DFF_PP0_}]
set first [inst {u_phase_path.u_window.first$_DFFE_PP1P_}]
set count_gate [inst u_phase_path.u_sample_in.u_count_gate.u_gate]
set count {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend count [pin_net [inst "u_phase_path.u_sample_in.sample_count\\\[$bit\\\]\$_DFF_PP0_"] Q]
}
set take [pin_net $count_gate GATE]
set wd_ready_next [pin_net $wd_ready D]
set first_next [pin_net $first D]

# The core reset reaches the flag through the buffer tree of the first flag, which shares its root.
proc reset_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} { return [$net getName] }
        set net [pin_net $driver A]
    }
}
set core_reset_root [reset_root [pin_net $first RESET_B]]

# Each new cell goes into the nearest run of fill cells in one row that is wide enough for it, and only
# the fill that it covers is taken out.
proc fill_runs {x y reach} {
    set runs {}
    set cells {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
        set box [$other getBBox]
        if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} continue
        lappend cells [list [$box yMin] [$box xMin] [$box xMax] $other]
    }
    set run {}
    foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $cells]] {
        lassign $cell row left right
        if {[llength $run] && [lindex $run 0] == $row && [lindex $run 2] == $left} {
            lset run 2 $right
            lset run 3 [concat [lindex $run 3] [list [lindex $cell 3]]]
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $row $left $right [list [lindex $cell 3]]]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}
proc find_room {x y width height reach} {
    set best ""
    foreach run [fill_runs $x $y $reach] {
        lassign $run row left right fillers
        if {$right - $left < $width} continue
        set at [expr {max($left, min($right - $width, $x - $width / 2))}]
        set distance [expr {abs($at + $width / 2 - $x) + abs($row + $height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $at $fillers] }
    }
    return $best
}
proc place_in_fill {cell reach} {
    lassign [centre $cell] x y
    set master [$cell getMaster]
    set width [$master getWidth]
    set best [find_room $x $y $width [$master getHeight] $reach]
    if {$best eq ""} { error "no room for [$cell getName] within [expr {$reach / 1000.0}] um" }
    lassign $best distance row at fillers
    set site [[lindex [[ord::get_db_block] getRows] 0] getSpacing]
    set origin [[lindex $fillers 0] getBBox]
    set at [expr {[$origin xMin] + (($at - [$origin xMin]) / $site) * $site}]
    set removed 0
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $at || [$box xMin] >= $at + $width} continue
        set orient [$filler getOrient]
        odb::dbInst_destroy $filler
        incr removed
    }
    $cell setOrient $orient
    $cell setLocation $at $row
    $cell setPlacementStatus PLACED
    puts "eco: [$cell getName] at [format {%.2f %.2f} [expr {$at / 1000.0}] [expr {$row / 1000.0}]],\
        [format %.1f [expr {$distance / 1000.0}]] um from its place, $removed fill cells out"
    return $removed
}
set reach [expr {int($eco_fill_reach * $dbu)}]

# Clock leaf: a leaf of the main tree with at most seven sinks, so that it stays within the fanout limit
# of eight, nearest to the flag's loads and with room beside its sinks.
set target [mean [list [centre $wd_ready] [centre $first] [centre $count_gate]]]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clock_centre [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [$iterm getInst] }
    }
    if {[llength $sinks] == 0 || [llength $sinks] > $clock_max_fanout - 1} continue
    set points {}
    foreach sink $sinks { lappend points [centre $sink] }
    set middle [mean $points]
    set distance [expr {abs([lindex $middle 0] - [lindex $target 0]) + abs([lindex $middle 1] - [lindex $target 1])}]
    lappend candidates [list $distance $net $sinks $middle]
}

proc scan_loads {net} {
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads $iterm }
    }
    return $loads
}
set flop_reach [expr {int($eco_flop_reach * $dbu)}]

# Scan: the flag follows a scan flop of its own leaf and of the core reset, so that the new hop
# shares a clock leaf.
set leaf ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net sinks middle
    set previous ""
    foreach sink $sinks {
        if {![string match {sg13g2_sdfrbp*} [[$sink getMaster] getName]]} continue
        if {[reset_root [pin_net $sink RESET_B]] ne $core_reset_root} continue
        if {[llength [scan_loads [pin_net $sink Q]]] != 1} continue
        set previous $sink
        break
    }
    if {$previous eq ""} continue
    if {[find_room {*}$middle [$flop_master getWidth] [$flop_master getHeight] $flop_reach] eq ""} continue
    set leaf $net
    set leaf_sinks $sinks
    set flag_place $middle
    break
}
if {$leaf eq ""} { error "no clock leaf with room and a scan flop of the core reset" }
puts "eco: clock leaf [$leaf getName] with [llength $leaf_sinks] sinks, [format %.1f [expr {$distance / 1000.0}]] um from the loads"

set hop [pin_net $previous Q]
set next_in_chain [lindex [scan_loads $hop] 0]
puts "eco: the flag follows [$previous getName] in its chain"

# Reset and scan enable come from the nearest net of the same buffer tree that has room for one more
# load within the fanout limit.
proc spare_branch {pin root place} {
    set best ""
    foreach cell [[ord::get_db_block] getInsts] {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::clock_max_fanout} continue
        if {[reset_root $net] ne $root} continue
        lassign [centre $cell] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "no net of $root with room on $pin" }
    return [lindex $best 1]
}
set flag_reset [spare_branch RESET_B $core_reset_root $flag_place]
set flag_scan_enable [spare_branch SCE [reset_root [pin_net $previous SCE]] $flag_place]
puts "eco: reset from [$flag_reset getName], scan enable from [$flag_scan_enable getName]"

# new cells and nets
proc add_cell {master name connections at} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "$name of $master not made" }
    foreach {pin net} $connections { [$cell findITerm $pin] connect $net }
    $cell setLocation [lindex $at 0] [lindex $at 1]
    return $cell
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name not made" }
    return $net
}

set count_place [mean [list [centre [inst {u_phase_path.u_sample_in.sample_count\[0\]$_DFF_PP0_}]] \
    [centre [inst {u_phase_path.u_sample_in.sample_count\[7\]$_DFF_PP0_}]]]]

set settled [add_net u_phase_path.u_window.settled]
set low_open [add_net eco_holdoff.count_low_open]
set high_open [add_net eco_holdoff.count_high_open]
set full_unsettled [add_net eco_holdoff.full_unsettled]
set settle_n [add_net eco_holdoff.settle_n]
set settled_next [add_net eco_holdoff.settled_next]
set wd_ready_gated [add_net eco_holdoff.wd_ready_next]
set first_gated [add_net eco_holdoff.first_next]

set new_cells {}
lappend new_cells [add_cell sg13g2_sdfrbpq_1 {u_phase_path.u_window.settled$_DFF_PP0_} \
    [list CLK $leaf D $settled_next RESET_B $flag_reset SCD $hop SCE $flag_scan_enable Q $settled] \
    $flag_place]
lappend new_cells [add_cell sg13g2_nand2b_1 eco_holdoff.next \
    [list A_N $settled B $settle_n Y $settled_next] $flag_place]
lappend new_cells [add_cell sg13g2_nand4_1 eco_holdoff.count_low \
    [list A [lindex $count 0] B [lindex $count 1] C [lindex $count 2] D [lindex $count 3] Y $low_open] $count_place]
lappend new_cells [add_cell sg13g2_nand4_1 eco_holdoff.count_high \
    [list A [lindex $count 4] B [lindex $count 5] C [lindex $count 6] D [lindex $count 7] Y $high_open] $count_place]
lappend new_cells [add_cell sg13g2_nor3_1 eco_holdoff.full \
    [list A $low_open B $high_open C $settled Y $full_unsettled] $count_place]
lappend new_cells [add_cell sg13g2_nand2_1 eco_holdoff.settle \
    [list A $take B $full_unsettled Y $settle_n] [mean [list $count_place [centre $count_gate]]]]

# wd_ready takes the flag's next state, and the first flag (held inverted) is set again by sample 255
[$wd_ready findITerm D] disconnect
[$wd_ready findITerm D] connect $wd_ready_gated
lappend new_cells [add_cell sg13g2_and2_1 eco_holdoff.wd_ready \
    [list A $wd_ready_next B $settled_next X $wd_ready_gated] [centre $wd_ready]]
[$first findITerm D] disconnect
[$first findITerm D] connect $first_gated
lappend new_cells [add_cell sg13g2_and2_1 eco_holdoff.first \
    [list A $first_next B $settle_n X $first_gated] [centre $first]]

# the chain continues after the flag
$next_in_chain disconnect
$next_in_chain connect $settled

# placement in the fill, with every release 1.1 cell where it was
set removed_fill 0
foreach cell $new_cells {
    incr removed_fill [place_in_fill $cell [expr {$cell eq [lindex $new_cells 0] ? $flop_reach : $reach}]]
}
global_connect
puts "eco: [llength $new_cells] cells added, $removed_fill fill cells taken out"
check_placement -verbose
save_stage 7_1_change

# Transition and hold are repaired in each mode with every release 1.1 cell and net left as it is, so
# that only the new cells are sized and only new nets are buffered.
set new_nets {}
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set new_nets [$net getName] 1 }
    }
}
foreach cell [$block getInsts] {
    if {[dict exists $before [$cell getName]] && [[$cell getMaster] getType] ne "CORE_SPACER"} { $cell setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] || [$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}
set masters {}
foreach cell $new_cells { dict set masters [$cell getName] [[$cell getMaster] getName] }

repair_electrical $eco_slew_margin $eco_slew_margin
foreach mode {func bist shift} {
    read_sdc constraints/pnc_$mode.sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin [dict get $eco_hold_margins $mode]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

foreach cell [$block getInsts] { $cell setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# cells that the repair added or resized go into the fill like the others
set repaired 0
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[dict exists $before $name]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$cell getMaster] getName]} continue
    if {![dict exists $masters $name]} { lappend new_cells $cell }
    set pins {}
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts "eco: repair gave $name ([[$cell getMaster] getName]) $pins"
    incr removed_fill [place_in_fill $cell $reach]
    incr repaired
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set new_nets [$net getName] 1 }
    }
}
global_connect
check_placement -verbose
puts "eco: $repaired cells added or resized by the repair"

# the changed nets are routed again from scratch
set rerouted 0
foreach name [dict keys $new_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $new_nets] nets changed, $rerouted of them had wires"
set congestion_report $::env(FLOW_REPORTS)/7_2_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route: overflow after the change, see $congestion_report"
}
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/7_2_route_drc.rpt -verbose 1
repair_antennas -ratio_margin $antenna_ratio_margin
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/7_2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/7_2_antenna.rpt

foreach cell [$block getInsts] {
    if {[dict exists $before [$cell getName]]} { $cell setPlacementStatus [dict get $before [$cell getName]] }
}

# fill again where the change left room
filler_placement $fill_cells
global_connect
check_placement -verbose

set added 0
set removed 0
foreach cell [$block getInsts] {
    if {![dict exists $before [$cell getName]]} { incr added }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $added cells added and $removed removed against release 1.1, fill included"

# what the change touched, for the records and the picture
set listing [open $::env(FLOW_REPORTS)/7_eco_cells.txt w]
foreach cell $new_cells { puts $listing "[$cell getName] [[$cell getMaster] getName]" }
close $listing
set listing [open $::env(FLOW_REPORTS)/7_eco_nets.txt w]
foreach name [lsort [dict keys $new_nets]] { puts $listing $name }
close $listing

run_hook eco_holdoff
save_stage 7_2_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/7_2_route.spef
read_spef $::env(FLOW_RESULTS)/7_2_route.spef
foreach mode {func bist shift} {
    read_sdc constraints/pnc_$mode.sdc
    set_propagated_clock [all_clocks]
    puts [format "eco: %s setup %.3f ns, hold %.3f ns" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts [format "eco: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
