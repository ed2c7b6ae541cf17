source flow/setup.tcl
load_stage $::env(FLOW_IN)
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/pnc.lef

# Physical-only cells are those with no signal pin in the kit's Liberty: fill and decap. The antenna
# diode has its input pin there, which loads the net, so it stays in the logical netlist.
set physical_only {}
foreach lib_cell [get_lib_cells */*] {
    if {![llength [get_lib_pins -quiet -of_objects $lib_cell]]} {
        lappend physical_only [get_name $lib_cell]
    }
}
set physical_only [lsort -unique $physical_only]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical_only} {
        dict incr placed $master
    }
}
puts "physical-only cells placed: $placed"

# netlists, each with a first line that says which it is
proc write_netlist {file label args} {
    write_verilog {*}$args $file.body
    set body [open $file.body]
    set netlist [open $file w]
    puts $netlist "// $label, written by make handoff (flow/abstract.tcl, commit $::env(HANDOFF_COMMIT))\
        from the final layout whose DEF has SHA-256 $::env(HANDOFF_LAYOUT)"
    fcopy $body $netlist
    close $body
    close $netlist
    file delete $file.body
}
write_netlist $out/pnc_logical.v "logical netlist of pnc without supply pins or physical-only cells\
    ([join $physical_only {, }]), for simulation, timing and equivalence" -remove_cells $physical_only
write_netlist $out/pnc_physical.v "physical netlist of pnc for LVS, every placed cell with its supply pins" \
    -include_pwr_gnd

# pin table: name, edge, layer and centre in microns
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set table [open $out/pnc_pins.csv w]
puts $table "pin,direction,edge,layer,x_um,y_um"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
            set edge ""
            set nearest ""
            foreach {side gap} $gaps {
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap; set edge $side }
            }
            puts $table [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
close $table
