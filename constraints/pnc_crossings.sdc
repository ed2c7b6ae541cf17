# Crossings between clk and the register port domain. Each is bounded to one core period and has no hold
# check: the handshake holds the data stable, and request and acknowledge pass two-flop synchronizers.

# request into the core's synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_regport.pending*] -to [get_pins u_regs.u_request_sync.meta*/D]
set_false_path -hold -from [get_cells u_regport.pending*] -to [get_pins u_regs.u_request_sync.meta*/D]

# holding registers into the core's copy, loaded only once the synchronized request is seen
set holding [get_cells {u_regport.tag* u_regport.hold_write* u_regport.hold_addr* u_regport.hold_wdata*}]
set copies [get_pins {u_regs.copy_tag*/D u_regs.copy_write*/D u_regs.copy_addr*/D u_regs.copy_wdata*/D}]
set_max_delay $clk_period -ignore_clock_latency -from $holding -to $copies
set_false_path -hold -from $holding -to $copies

# acknowledge into the port's synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_regs.request_ack*] -to [get_pins u_regport.u_ack_sync.meta*/D]
set_false_path -hold -from [get_cells u_regs.request_ack*] -to [get_pins u_regport.u_ack_sync.meta*/D]

# returned tag, compared only while the synchronized acknowledge is high
set tag_ends [get_pins {u_regport.pending*/D u_regport.ack_out*/D u_regport.rdata_out*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_regs.copy_tag*] -to $tag_ends
set_false_path -hold -from [get_cells u_regs.copy_tag*] -to $tag_ends

# read data into the rp_rdata register, taken with the acknowledge that qualifies it
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_regs.read_data*] -to [get_pins u_regport.rdata_out*/D]
set_false_path -hold -from [get_cells u_regs.read_data*] -to [get_pins u_regport.rdata_out*/D]

# core reset state into the synchronizer that clears rp_ack
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core_reset_sync.stable*] -to [get_pins u_regport.u_core_seen_sync.meta*/D]
set_false_path -hold -from [get_cells u_core_reset_sync.stable*] -to [get_pins u_regport.u_core_seen_sync.meta*/D]

# core reset into the port's reset synchronizer, whose release is its own
set port_resets [get_pins {u_regport.u_core_reset_sync.meta*/RESET_B u_regport.u_core_reset_sync.stable*/RESET_B}]
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_core_reset_sync.stable*] -to $port_resets
set_false_path -hold -from [get_cells u_core_reset_sync.stable*] -to $port_resets
