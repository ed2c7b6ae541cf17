source flow/setup.tcl
load_stage $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $::env(FLOW_RESULTS)/6_final.v
check_antennas -report_file $::env(FLOW_REPORTS)/6_final_antenna.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/6_final.spef
read_spef $::env(FLOW_RESULTS)/6_final.spef
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 \
    > $::env(FLOW_REPORTS)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $::env(FLOW_REPORTS)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_REPORTS)/6_final_drv.rpt
report_check_types -max_slew > $::env(FLOW_REPORTS)/6_final_slew.rpt

run_hook final
