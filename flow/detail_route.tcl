source flow/setup.tcl
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/6_2_route_drc.rpt -verbose 1

# Diodes added here need a second detailed route, which reroutes only the nets they touch.
if {[check_antennas -report_file $::env(FLOW_REPORTS)/6_2_antenna.rpt]} {
    repair_antennas
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/6_2_route_drc.rpt -verbose 1
    check_antennas -report_file $::env(FLOW_REPORTS)/6_2_antenna.rpt
}

run_hook detail_route
save_stage 6_2_route
