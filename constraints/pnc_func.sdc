# 150 MHz grade
set clk_period 6.667
set reg_clk_period 20.0

source constraints/pnc_func_mode.sdc
