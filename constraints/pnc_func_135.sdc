# 135 MHz grade, the requirements' own clock
set clk_period 7.407
set reg_clk_period 20.0

source constraints/pnc_func_mode.sdc
