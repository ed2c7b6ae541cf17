gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set xs {}
set ys {}
set cells [open $::env(PICTURE_CELLS)]
while {[gets $cells line] >= 0} {
    set name [lindex $line 0]
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { error "no instance $name" }
    select -type Inst -name $name -highlight 0
    set box [$cell getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
close $cells
set nets [open $::env(PICTURE_NETS)]
while {[gets $nets name] >= 0} {
    select -type Net -name $name -highlight 1
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
close $nets

set margin [expr {30 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_PNG)
