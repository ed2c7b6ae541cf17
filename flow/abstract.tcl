source flow/setup.tcl
load_stage $::env(FLOW_IN)
set out $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $out/pnc.lef
write_verilog $out/pnc.v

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
