source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# samples
set_input_delay {*}$outside -max 2.96 [get_ports {smp_ref_i[*] smp_ref_q[*] smp_beat_i[*] smp_beat_q[*] smp_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_ref_i[*] smp_ref_q[*] smp_beat_i[*] smp_beat_q[*] smp_valid}]

# window delay
set_input_delay {*}$outside -max 3.70 [get_ports {wd_delay[*] wd_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {wd_delay[*] wd_valid}]
set_output_delay {*}$outside -max 3.70 [get_ports wd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports wd_ready]

# output stream
set_input_delay {*}$outside -max 3.33 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 3.33 [get_ports {out_i[*] out_q[*] out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_i[*] out_q[*] out_valid}]

# core reset, test and self-test
set slow_share [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $slow_share [get_ports {rst_n test_mode scan_en scan_in[*] bist_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n test_mode scan_en scan_in[*] bist_mode}]
set_output_delay {*}$outside -max $slow_share [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*] bist_done bist_fail}]
