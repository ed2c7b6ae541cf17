# the multiplexers of the small groups in the west column's northern pair channel
/^ *- spare_x0[0-9]*y2174_mux2_1_0 /d
