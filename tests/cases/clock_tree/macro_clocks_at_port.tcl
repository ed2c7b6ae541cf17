# every macro clock pin is taken straight from the clk port, ahead of the whole tree
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
}
