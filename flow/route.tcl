source flow/setup.tcl
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Capacity is held back most on Metal2, where the cells' pins crowd the tracks.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# Detailed routing starts only from a global route without overflow. The router writes the congestion
# report only where overflow is left, so a report stops the stage.
set congestion_report $::env(FLOW_REPORTS)/6_1_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
    error "global route: overflow is left, see $congestion_report"
}
puts "global route: no overflow"

# Routes that the estimate missed can break the transition limits: those nets are repaired on the
# global routes. Every net is then routed again, because rerouting only the repaired ones left an edge
# one track over at the east column's corner, and the whole route takes seconds.
estimate_parasitics -global_routing
repair_electrical $eco_slew_margin $eco_slew_margin
detailed_placement
global_route -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
    error "global route: overflow is left after the repair, see $congestion_report"
}

# antenna diodes on the global routes
repair_antennas -ratio_margin $antenna_ratio_margin
check_placement -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 \
    > $::env(FLOW_REPORTS)/6_1_grt_paths.rpt
report_check_types -max_slew > $::env(FLOW_REPORTS)/6_1_grt_slew.rpt

run_hook route
save_stage 6_1_grt
