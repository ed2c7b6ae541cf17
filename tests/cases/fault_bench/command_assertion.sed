# pnc_sram_2p_256x32.v scan_shift:6.667
s/(mbist_cmd != \$past(mbist_cmd)) |-> bist_mode_q | test_mode)/(mbist_cmd != $past(mbist_cmd)) |-> bist_mode_q)/
