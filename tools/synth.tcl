# synthesis of the flat block at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports
set_thread_count $::env(SYNTH_THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# the cell library sets the time unit, so it is read ahead of the macros
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# scan flops come in after the floorplan, so only plain flops are mapped here
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers pair by name with the RTL for the equivalence checker and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules missing from the file list are taken from the RTL folder
read_rtl -top $top -library_dir rtl {*}$::env(SYNTH_FILES)
link_design $top

# instantiated clock gates stay as written, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -stages $reports/stages
report_results
write_netlist $out
report_cell_usage -flat > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
