set clk_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]

# Scan test: the clock mux puts the reg_clk domain on clk, so every register is timed on one clock with
# hold between the two domains. scan_en stays free so that capture is timed at the shift rate as well.
# bist_mode is static but left free too: held low, it would fold the self-test controller's clock gate
# to a constant, and the timer would then leave that controller's registers unclocked.
set_case_analysis 1 [get_ports test_mode]

source constraints/pnc_environment.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slow_share [expr {0.4 * $clk_period}]

# every data, reset and test port on clk
set inputs [get_ports {smp_* wd_delay[*] wd_valid out_ready rp_req rp_write rp_addr[*] rp_wdata[*]
    rst_n reg_rst_n test_mode scan_en scan_in[*] bist_mode}]
set outputs [get_ports {out_i[*] out_q[*] out_valid wd_ready rp_ack rp_rdata[*] scan_out[*] bist_done bist_fail}]
set_input_delay {*}$outside -max $slow_share $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $slow_share $outputs
set_output_delay {*}$outside -min 0.0 $outputs
