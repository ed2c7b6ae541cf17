source flow/setup.tcl

# the mission mode at the slow and fast corners, as the first repair round times it
set sdc_file constraints/pnc_func.sdc
set stage 6_3_recover
set hold_margin [dict get $eco_hold_margins func]
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# timed on the wires that the fill stage extracted, as in the repair rounds
read_spef $::env(FLOW_SPEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$area / $::microns / $::microns}]
}

# Power is taken with the tool's default activity, so it serves only to compare before and after.
proc power_estimate {name} {
    set file $::env(FLOW_REPORTS)/${name}_power.rpt
    report_power -corner slow -digits 4 > $file
    set stream [open $file]
    set total 0.0
    foreach line [split [read $stream] "\n"] {
        if {[lindex $line 0] eq "Total" && [llength $line] >= 5} { set total [expr {[lindex $line 4] * 1000.0}] }
    }
    close $stream
    return $total
}

proc figures {name} {
    return [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}] \
        area [cell_area] power [power_estimate $name]]
}

proc print_figures {label values} {
    puts [format "recover: %s setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations, cell area %.0f um2, power %.2f mW" \
        $label [dict get $values setup] [dict get $values hold] [dict get $values electrical] \
        [dict get $values area] [dict get $values power]]
}

# No slack may end below its bound, or below where it started if it started there already, and no
# electrical limit may newly be broken.
proc check_bounds {label values} {
    set setup_floor [expr {min($::recover_setup_margin, [dict get $::before_figures setup])}]
    set hold_floor [expr {min($::hold_margin, [dict get $::before_figures hold])}]
    set failed {}
    if {[dict get $values setup] < $setup_floor - 0.0005} { lappend failed [format "setup below %.3f ns" $setup_floor] }
    if {[dict get $values hold] < $hold_floor - 0.0005} { lappend failed [format "hold below %.3f ns" $hold_floor] }
    if {[dict get $values electrical] > [dict get $::before_figures electrical]} { lappend failed "new electrical violations" }
    if {$failed ne {}} {
        error "recover: $label: [join $failed {, }]"
    }
}

set before_figures [figures ${stage}_before]
print_figures before $before_figures

# cells as they stand, with their nets, to find what the recovery touched
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental

# The clock network, spares, ties, diodes and cells that are already kept are marked for the recovery
# alone and released after it, so that the saved database keeps its own marks.
proc kept_cell {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach pattern $::recover_keep_names {
        if {[string match $pattern $name]} { return 1 }
    }
    foreach pattern $::recover_keep_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
set marked {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[kept_cell $inst]} {
        $inst setDoNotTouch 1
        lappend marked $inst
    }
}
puts "recover: [llength $marked] clock, spare, tie and diode cells kept as they are"

repair_timing -recover_power 100 -setup_margin [expr {$recover_setup_margin + $recover_reroute_guard}] -hold_margin $hold_margin
foreach inst $marked { $inst setDoNotTouch 0 }

# resized cells by kind
set changes {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $before $name]} {
        dict incr changes "added $master"
        incr changed
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        dict incr changes "[lindex [dict get $before $name] 0] to $master"
        incr changed
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr changes "removed [lindex [dict get $before $name] 0]"
        incr changed
    }
}
set report [open $::env(FLOW_REPORTS)/${stage}_cells.rpt w]
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $changes] {
    puts $report [format "%6d %s" $count $change]
    puts [format "recover: %6d %s" $count $change]
}
close $report

# With nothing to gain the input database, DEF and parasitics go through unchanged.
if {$changed == 0} {
    puts "recover: nothing to recover, the database is copied through"
    set input [file rootname $::env(FLOW_IN)]
    file copy -force $input.odb $::env(FLOW_RESULTS)/$stage.odb
    file copy -force $input.def $::env(FLOW_RESULTS)/$stage.def
    file copy -force $::env(FLOW_SPEF) $::env(FLOW_RESULTS)/$stage.spef
    exit
}
check_bounds "after resizing" [figures ${stage}_resized]

# Unchanged cells are locked around legalization, so that only resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# the wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net [lindex $state 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "recover: [dict size $touched] nets touched, $rerouted rerouted"
global_route -end_incremental

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt -verbose 1
repair_antennas -ratio_margin $antenna_ratio_margin
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/${stage}_antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook recover
save_stage $stage

# judged again on the wires as routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/$stage.spef
read_spef $::env(FLOW_RESULTS)/$stage.spef
set after_figures [figures ${stage}_after]
print_figures before $before_figures
print_figures after $after_figures
check_bounds "after routing" $after_figures
