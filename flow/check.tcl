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

# no shape of one supply on a layer that a shape or via of the other covers
proc supply_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
set ground [supply_shapes [$block findNet VSS]]
foreach shape [supply_shapes [$block findNet VDD]] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {TopMetal1 TopMetal2}} continue
    foreach other $ground {
        lassign $other other_layer u0 v0 u1 v1
        if {$other_layer eq $layer && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            fault "VDD and VSS meet on $layer at [expr {$x0 / double([$block getDefUnits])}] [expr {$y0 / double([$block getDefUnits])}]"
        }
    }
}

puts "check: $faults faults"
if {$faults} { exit 1 }
