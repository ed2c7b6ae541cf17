source /opt/signoff/sdc.tcl
set outside [at_mean_arrival reg_clk]

# register port
set_input_delay {*}$outside -max 9.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rp_ack rp_rdata[*]}]

# register port reset
set slow_share [expr {0.4 * $reg_clk_period}]
set_input_delay {*}$outside -max $slow_share [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports reg_rst_n]
