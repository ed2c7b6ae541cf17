source flow/setup.tcl
load_stage $::env(FLOW_IN)
advance_macro_clocks

# timing-driven placement of the stitched netlist, with the spares held where they were put
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
foreach inst $spares { $inst setPlacementStatus FIRM }

# The level 1 twiddle table's logic left a Metal2 hot spot of 105% after the tree, so the placement
# also spreads cells where the global route estimate is congested. The pins are fixed by the floorplan,
# and the placement runs without -skip_io, which would turn its timing and routability aims off.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The placement's own repair buffered the tie cells' nets in chains that the flow cannot time, and one
# left a 1x inverter at 0.56 ns at sign-off, so those nets are left to the electrical repair below.
set tie_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*"] -filter "direction == output"]]
set_dont_touch $tie_nets
global_placement -density $place_density -timing_driven -routability_driven -incremental
unset_dont_touch $tie_nets
foreach inst $spares { $inst setPlacementStatus PLACED }

# The placement leaves clock nets out, so a clock gate stood where its enable drew it, up to 1.5 mm
# from the registers that it clocks. Each gate is moved to the centre of its sinks, so that its gated
# branch of the tree is short, and is legalized with the rest below.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} continue
    set box [$inst getBBox]
    $inst setLocation [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}] [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
}

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_electrical $slew_margin $cap_margin
advance_macro_clocks
detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 \
    > $::env(FLOW_REPORTS)/4_place_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $::env(FLOW_REPORTS)/4_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/4_place_drv.rpt
report_check_types -max_slew > $::env(FLOW_REPORTS)/4_place_slew.rpt

run_hook place_timing
save_stage 4_place
write_verilog $::env(FLOW_RESULTS)/4_place.v
