# pnc_regport.v reset_access:6.667
s/^\(    assign handshake_rst_n = reg_rst_n\) & core_ready;$/\1;/
