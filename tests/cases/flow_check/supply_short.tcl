set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set ground [lindex [[$block findNet VSS] getSWires] 0]
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer} {
        odb::dbSBox_create $ground $layer [$box xMin] [$box yMin] [expr {[$box xMin] + 4000}] [$box yMax] STRIPE
        break
    }
}
