# the AND that passes u_regs.read_data[21] to the register port's read data becomes an OR of the same drive
/^ *sg13g2_and2_1 /{N;/\n *\.B(\\u_regs\.read_data\[21\] ),$/s/sg13g2_and2_1/sg13g2_or2_1/}
