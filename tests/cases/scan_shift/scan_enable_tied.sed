# one flop of a chain loses its scan enable and takes its functional input while shifting
/\\u_deskew\.u_ctrl\.begin_stage\[1\]\$_DFF_PP0_ /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
