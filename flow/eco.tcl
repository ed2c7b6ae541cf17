source flow/setup.tcl

# one mode a round: the flow's other stages time the mission mode alone
set mode $::env(ECO_MODE)
set sdc_file constraints/pnc_$mode.sdc
set hold_margin [dict get $eco_hold_margins $mode]
set stage $::env(ECO_STAGE)
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

proc violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" $setup $hold $electrical]
    return [expr {$setup < $::setup_margin || $hold < $::hold_margin || $electrical > 0}]
}

# The routed database is judged on the wires that the fill stage extracted. Extraction here would drop the
# router's patches from the database before it is written.
read_spef $::env(FLOW_SPEF)
if {![violations]} {
    puts "eco: nothing to repair"
    run_hook eco
    save_stage $stage
    file copy -force $::env(FLOW_SPEF) $::env(FLOW_RESULTS)/$stage.spef
    exit
}

# cells as they stand, with their nets, to find what the repair touched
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

# Unchanged cells are locked around legalization, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_electrical $eco_slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach net [lindex $state 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} {
        foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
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
puts "eco: [dict size $touched] nets touched, $rerouted rerouted"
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

run_hook eco
save_stage $stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/$stage.spef
read_spef $::env(FLOW_RESULTS)/$stage.spef
violations
