source constraints/pnc_func.sdc
set_false_path -hold -from [get_cells u_regport.no_such_register*] -to [get_pins u_regs.copy_tag*/D]
