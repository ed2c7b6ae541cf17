# Release 3.2 on release 3.1's spare cells: each used cell, what it does, and the net that each of its
# pins joins. Pins that are not listed keep their nets. A spare output listed here starts a new net.
#
# cell                                  | function                                 | pins
spare_x0975y1057_and2_1_0               | high clamp event                         | A=u_phase_path.u_window.clamp_event B=u_phase_path.u_window.pending_delay[23] X=eco_clamp_high_event
spare_x0975y1057_buf_4_0                | event to the status group                | A=eco_clamp_high_event X=eco_clamp_high_set
spare_x0765y0567_buf_4_0                | write data bit 5 to the status group     | A=u_regs.copy_wdata[5] X=eco_write_data_5
spare_x0975y0787_nand2_1_0              | no clearing write of bit 5               | A=_001528_ B=eco_write_data_5 Y=eco_clamp_high_keep
spare_x0975y0787_a21oi_1_0              | next state, inverted                     | A1=spare_x0975y0787_sdfrbpq_1_0_q A2=eco_clamp_high_keep B1=eco_clamp_high_set Y=eco_clamp_high_next_n
spare_x0975y0787_inv_1_0                | next state                               | A=eco_clamp_high_next_n Y=eco_clamp_high_next
spare_x0975y0787_sdfrbpq_1_0            | CLAMP_HIGH, STATUS bit 5                 | D=eco_clamp_high_next
spare_x0975y0787_and2_1_0               | bit 5 read at STATUS's address           | A=_001360_ B=spare_x0975y0787_sdfrbpq_1_0_q X=eco_status_5_read
spare_x0975y0787_buf_4_0                | read term to the read data               | A=eco_status_5_read X=eco_status_5_term
spare_x0975y0567_nand2_1_0              | read term in a register read, inverted   | A=_001052_ B=eco_status_5_term Y=eco_read_5_term_n
spare_x0975y0567_inv_1_0                | release 3.1's read data bit 5, inverted  | A=net6617 Y=eco_read_5_base_n
spare_x0975y0567_nand2_1_1              | read data bit 5                          | A=eco_read_5_base_n B=eco_read_5_term_n Y=eco_read_data_5
u_regs.read_data[5]$_DFF_P_             | read data bit 5 register                 | D=eco_read_data_5
spare_x0975y0567_a21oi_1_0              | read data bit 0 with ID bit 0, inverted  | A1=_001052_ A2=_001364_ B1=_020046_ Y=eco_read_0_n
spare_x0975y0567_inv_1_1                | read data bit 0                          | A=eco_read_0_n Y=eco_read_0
spare_x0975y0567_buf_4_0                | read data bit 0 to its register          | A=eco_read_0 X=eco_read_data_0
u_regs.read_data[0]$_DFF_P_             | read data bit 0 register                 | D=eco_read_data_0
