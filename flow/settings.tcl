# design
set top pnc
set sdc_file constraints/pnc_func.sdc
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the platform's technology and cell LEFs are the ones that sign-off reads the layout with
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set site CoreSite

# floorplan
# Macros take 1.05 mm2. The first placement of the power-recovered design, on release 3.1's outline, held
# 1.033 mm2 of cells after scan and repair besides 0.023 mm2 of spares (53.5%), so 52% gives a core of
# 4.01 mm2, and the spares take it to about 52.6%. The die adds the ring margin on each side and is 1.4
# times as tall as wide.
set cell_area_estimate 1033000.0
set target_utilization 0.52
set utilization_tolerance 0.01
set die_aspect 1.4
set die_margin 40.0
set north_strip 60.0
set macro_halo 10.0
set pair_channel 80.0
# The delay pair's channel also holds the first two butterfly levels, which read and write its macros. At
# 80 um their logic and the lower macro's registers spilled behind that macro, and about a hundred nets
# ran round its east end. The room comes from the gaps between the pairs, so that the column ends where
# it did and no west pin moves.
set wide_channels {*u_delay128?u_mem 125.0}
set lone_channel 60.0
set pair_gap 5.0
set mouth_depth 30.0

# west column from north to south, each pair as {upper lower} with the pins facing
set west_pairs {
    {*u_outro0?u_mem *u_outro1?u_mem}
    {*u_ring0?u_mem *u_ring1?u_mem}
    {*u_spec0?u_mem *u_spec1?u_mem}
    {*u_delay128?u_mem *u_delay64?u_mem}
}
set west_master RM_IHPSG13_2P_256x32_c2_bm_bist

# east column under the sample pins
set east_pairs {
    {*u_hist_bank0?u_mem *u_hist_bank1?u_mem}
    {*u_hist_bank2?u_mem *u_hist_bank3?u_mem}
}
set east_master RM_IHPSG13_2P_256x16_c2_bm_bist

# weight memory at the east end of the south band, pins facing north
set weight_macro *u_weights?u_mem
set weight_master RM_IHPSG13_1P_256x32_c2_bm_bist

# pins
set north_layer Metal2
set west_layer Metal3
set pin_edge_margin 40.0
set north_groups {
    {interleave out_i out_q 16} {single out_valid out_ready}
    {bus wd_delay 24} {single wd_valid wd_ready}
    {interleave smp_ref_i smp_ref_q 12} {single smp_valid}
    {interleave smp_beat_i smp_beat_q 12}
}
set west_groups {
    {single rp_req rp_write} {bus rp_addr 10} {bus rp_wdata 32} {single rp_ack} {bus rp_rdata 32}
    {single clk reg_clk rst_n reg_rst_n}
    {single test_mode scan_en} {bus scan_in 8} {bus scan_out 8} {single bist_mode bist_done bist_fail}
}

# routing
set min_signal_layer Metal1
set max_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
# Taps are sized on the peak load at 1.25 times: the first 256-point layout drew 120.6 mW over the workload's
# full-duty window, against 75.5 mW for release 2.0's self-test, and its busiest tap carried 1.13 times a
# fifth of its rail's current. So a tap carries 121 mW times 1.25 at 1.2 V over five taps, times 1.15, about
# 29 mA, and at 70% of TopMetal2's 16 mA/um it needs 2.6 um, which rounds up to 3 um.
set supply_volts 1.2
set power_estimate_mw 121.0
set power_margin 1.25
set taps_per_rail 5
set tap_share 1.15
set current_use 0.7
set tm2_current_ma_per_um 16.0
set tap_min_width 2.0
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set tm1_strap_width 20.0
set tm1_strap_pitch 100.0
set tm2_strap_width 10.0
set tm2_strap_pitch 200.0
set rail_width 0.44
# two straps of 2 um in every 20 um take 6 of the 48 Metal5 tracks each, leaving 75% to signals
set m5_strap_width 2.0
set m5_strap_pitch 20.0
set m5_min_free_tracks 0.6
# no rail via stacks this close to the inner edge of a macro column
set corridor_width 30.0

# placement
set place_density 0.62
set scan_chains 8
set scan_balance 0.05
set sync_first_stage {*.meta$*}
# The scan outputs are timed on clk in every mode, so no chain may end on a register of the reg_clk
# domain either: release 4.1's first layout ended chain 1 on u_regport.rdata_out[6].
set port_domain_flops {u_regport.* u_port_reset_sync.*}
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set setup_margin 0.0
# placement repairs to the aim before the tree, which the tree's skew and the routes then take from
set place_setup_margin 0.3
# clock gates are set at the centre of their sinks after the timing-driven placement
set clock_gate_cell sg13g2_slgcp_1

# spare cells
# Groups stand about a pitch apart, so that every cell is within the spare distance of wire, measured
# rectilinear, from a spare of each basic kind (specification, Spare cells).
set spare_pitch 220.0
set spare_distance 240.0
set spare_dense_share 0.6
set spare_small_offset 20.0
set spare_north_interfaces {out_* wd_* smp_ref_* smp_beat_*}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_full_group {
    sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1
    sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand3_1 1 sg13g2_buf_4 1
    sg13g2_sdfrbpq_1 2 sg13g2_antennanp 2
}
set spare_small_group {
    sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
    sg13g2_antennanp 1
}
# Placement and the tree repair to 80% of each transition and capacitance limit, because routes come
# out longer than their estimates.
set slew_margin 20
set cap_margin 20

# clock tree
# The builder stops once its own skew is within the limit, and on the extracted wire figures below that skew
# carries into the routed tree.
set clock_max_skew 0.10
# ohm and fF a micron of clock wire by layer, fitted to the flow's extraction of the routed clock nets at 6.667 ns
set clock_wire_rc {
    Metal1 0.686 0.090
    Metal2 0.439 0.137
    Metal3 0.439 0.134
    Metal4 0.440 0.102
    Metal5 0.440 0.114
}
# the kit's fanout limit, which binds the clock nets too
set clock_max_fanout 8
set clock_entry_buffer sg13g2_buf_16
set clock_root_buffer sg13g2_buf_16
set macro_clock_advance 0.85
set macro_clock_root_buffer sg13g2_buf_8
set macro_clock_buffer sg13g2_buf_8
# the three buffers, and the trunk wire in ns a mm with a repeater halfway, at the slow corner
set macro_clock_buffer_delay 0.35
set macro_clock_wire_delay 0.2
set macro_clock_share 250

# routing
# Release 4.0's placement left the level 1 twiddle multiplier's Metal2 spot one or two tracks over at 65%
# held back, as release 3.1's nearly did, and a lower placement density made it worse, so Metal2 holds
# back 60%.
set route_adjustments {Metal1 0.5 Metal2 0.60 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin 0.1
# The global routes are repaired against 70% of the kit's antenna ratios, because detailed routing
# lengthens some nets beyond their estimate.
set antenna_ratio_margin 30

# detailed routing, fill and stream
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64

# power recovery on the routed database
# Sign-off read setup 0.04 ns below the flow's extraction on release 3.2's layout (+0.567 against
# +0.61 ns), the hold cells of the later rounds take some more, and the 135 MHz grade is signed off on
# the same layout without a recovery of its own, so downsizing stops 0.2 ns short at 150 MHz.
set recover_setup_margin 0.2
# Legalizing the resized cells and routing their nets again cost 0.011 ns of setup on release 4.1's
# layout (0.200 ns after resizing, 0.189 ns as routed), so the resizing aims 0.03 ns higher than the bound
# that it is judged on after routing.
set recover_reroute_guard 0.03
set recover_keep_names {spare_*}
set recover_keep_masters {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_tie* sg13g2_antenna*}

# repair on the routed database
# Every mode is repaired to the same hold margin. Sign-off reads scan shift hold up to 0.04 ns worse than
# the flow's extraction, and a smaller shift margin left release 2.0's shift hold at +0.033 ns.
set eco_hold_margins {func 0.1 bist 0.1 shift 0.1}
# Sign-off's extraction read transitions up to 8% above the flow's on the routed database.
set eco_slew_margin 10
