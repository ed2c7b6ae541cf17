source flow/setup.tcl
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/6_2_route_drc.rpt -verbose 1

# The router repairs antennas only up to the kit's ratios, so the routed nets are repaired again with the
# margin of the global routes. Only the nets that this changes are routed again.
repair_antennas -ratio_margin $antenna_ratio_margin
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/6_2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/6_2_antenna.rpt

run_hook detail_route
save_stage 6_2_route
