# one flop of a chain loses its scan input, so the chain stops at the flop before it
/\\u_deskew\.u_ctrl\.begin_stage\[1\]\$_DFF_PP0_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
