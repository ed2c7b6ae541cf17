source flow/setup.tcl
load_stage $::env(FLOW_IN)

# plain fill only: the kit's decap cells break its Metal1 rules
filler_placement $fill_cells
global_connect
check_placement -verbose

run_hook fill
save_stage 6_3_fill

# parasitics for the repair stage, extracted after the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/6_3_fill.spef
