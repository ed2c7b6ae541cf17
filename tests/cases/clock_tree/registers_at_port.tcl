# a hundred scan flops are clocked straight from the clk port, ahead of the rest of the tree
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 100} break
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    $iterm connect $port_net
    incr moved
}
