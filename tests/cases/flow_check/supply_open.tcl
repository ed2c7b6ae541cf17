set inst [lindex [[ord::get_db_block] getInsts] 100]
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} { $iterm disconnect }
}
