set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
set upper [[ord::get_db_block] findInst [lsearch -inline -glob $names *u_outro0.u_mem]]
set lower [[ord::get_db_block] findInst [lsearch -inline -glob $names *u_outro1.u_mem]]
lassign [$upper getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y - 50000}]
$lower setPlacementStatus FIRM
