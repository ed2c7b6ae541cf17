source flow/setup.tcl
load_stage $::env(FLOW_IN)

# first placement, for stitching the chains by location
global_placement -density $place_density -skip_io

run_hook place
save_stage 4_1_place
