source flow/setup.tcl
read_db $::env(FLOW_IN)

# the check's own bad cases edit the database here
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# endpoints that this mode leaves unconstrained
sta::with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set endpoints [open $::env(CHECK_ENDPOINTS) w]
foreach line [split $report \n] {
    if {[string match "  *" $line]} { puts $endpoints [string trim $line] }
}
close $endpoints

set block [ord::get_db_block]
set faults 0
proc fault {text} {
    puts "check: $text"
    incr ::faults
}

# macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDefUnits])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fault "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } connected] || !$connected} { fault "grid $net is not connected" }
}

puts "check: $faults faults"
if {$faults} { exit 1 }
