# the gate that forms the register port's finish (acknowledge seen, request pending, tags equal) becomes an
# OR of the same drive (an AND3 an OR3, or a NAND3 a NOR3), so rp_ack rises one cycle after a request is
# taken, before the core acknowledges it; the cell is found by its two named inputs, in either pin order
/^ *sg13g2_n\{0,1\}and3_[0-9]* /{N;N;N;/\\u_regport\.u_ack_sync\.stable )/{/\\u_regport\.pending )/{s/sg13g2_and3_\([0-9]\)/sg13g2_or3_\1/;s/sg13g2_nand3_\([0-9]\)/sg13g2_nor3_\1/}}}
