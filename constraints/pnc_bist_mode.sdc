create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# memory self-test at the mission clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_mode]

# Scan shift is timed in its own mode, so the enable is held low here. The scan flops' checks on their
# scan data do not depend on the enable, so they are switched off too: they would otherwise time the chain
# between clk and reg_clk registers as a crossing. Scan flops come in after synthesis, which finds none.
set_case_analysis 0 [get_ports scan_en]
set scan_flops [get_cells -quiet * -filter {ref_name =~ sg13g2_sdfrbp*}]
if {[llength $scan_flops]} {
    set_disable_timing -from CLK -to SCD $scan_flops
}

source constraints/pnc_environment.sdc
source constraints/pnc_clk_ports.sdc
source constraints/pnc_reg_clk_ports.sdc
source constraints/pnc_crossings.sdc
