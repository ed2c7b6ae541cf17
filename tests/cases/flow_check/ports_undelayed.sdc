set clk_period 6.667
set reg_clk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_en]
source constraints/pnc_environment.sdc
source constraints/pnc_reg_clk_ports.sdc
source constraints/pnc_crossings.sdc
