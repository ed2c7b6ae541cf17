source flow/setup.tcl
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]

# Net names in the list are written as the netlist prints them; the database keeps brackets escaped.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

# the change list
set list [open $::env(ECO_LIST)]
set entries {}
foreach line [split [read $list] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line |]
    if {[llength $fields] != 3} { error "eco: unread line: $line" }
    lappend entries [list [string trim [lindex $fields 0]] [string trim [lindex $fields 1]] [string trim [lindex $fields 2]]]
}
close $list

set cells_before [llength [$block getInsts]]
set touched [dict create]
set cut [dict create]
set created {}
set used {}

# Each listed pin leaves its net, tie or signal, and joins the listed one. A spare output has no net
# until then.
foreach entry $entries {
    lassign $entry cell_name function pins
    set inst [find_cell $cell_name]
    set spare [string match spare_* $cell_name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {!$spare && ![[$inst getMaster] isSequential]} {
        error "eco: $cell_name is neither a spare cell nor a register"
    }
    foreach pin $pins {
        if {![regexp {^(\w+)=(\S+)$} $pin -> pin_name net_name]} { error "eco: unread pin $pin of $cell_name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "eco: $cell_name has no pin $pin_name" }
        if {!$spare && $pin_name ne "D"} { error "eco: only a register's data input may move ($cell_name/$pin_name)" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            dict set cut [$old getName] 1
            $old setDoNotTouch 0
            $iterm disconnect
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_* $net_name]} { error "eco: no net $net_name for $cell_name/$pin_name" }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            lappend created $net_name
        }
        $net setDoNotTouch 0
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $kept
    if {$spare} { lappend used $cell_name }
    puts "eco: $cell_name ([[$inst getMaster] getName]) $function: $pins"
}

# A used spare gate must take every input from the logic, and every new net needs a driver and a load.
foreach cell_name $used {
    set inst [find_cell $cell_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
            if {![[$inst getMaster] isSequential]} {
                error "eco: $cell_name/[[$iterm getMTerm] getName] is left on a tie"
            }
        }
    }
}
foreach net_name $created {
    set net [find_net $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads < 1} { error "eco: $net_name has $drivers drivers and $loads loads" }
}
if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }

# Every touched net is routed again, and each other wire stays as release 3.1 has it. A net that lost a pin
# loses its wires, since they still reach that pin. A net that only gains pins keeps them, so that the
# router adds branches to a route that was clean among the same neighbours.
set names [lsort [dict keys $touched]]
foreach name [dict keys $cut] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set report [open $::env(FLOW_REPORTS)/7_eco_nets.txt w]
puts $report [join $names \n]
close $report
set report [open $::env(FLOW_REPORTS)/7_eco_cells.txt w]
puts $report [join $used \n]
close $report
puts "eco: [llength $used] spare cells used, [llength $created] new nets, [llength $names] nets to route, [dict size $cut] of them from scratch"

save_stage 7_1_eco_patch
