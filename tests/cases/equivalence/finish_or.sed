# the AND3 that forms the register port's finish (acknowledge seen, request pending, tags equal) becomes an
# OR3 of the same drive, so rp_ack rises one cycle after a request is taken, before the core acknowledges it
/^ *sg13g2_and3_2 /{N;N;/\n *\.A(\\u_regport\.u_ack_sync\.stable ),\n *\.B(\\u_regport\.pending ),$/s/sg13g2_and3_2/sg13g2_or3_2/}
