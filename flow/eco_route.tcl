source flow/setup.tcl

# A scratch session on the patched DEF: its routes are kept only for the listed nets, which the next step
# splices into that DEF.
read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]

set list [open $::env(ECO_NETS)]
set routed_nets [lsearch -all -inline -not [split [read $list] \n] {}]
close $list
set to_route [dict create]
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    dict set to_route $name 1
}

# The router moves routed neighbours to make way, whatever their wire type, so every other net is held as
# special wiring with exactly its shapes.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as special wiring, [dict size $to_route] to route"

set cells_before [llength [$block getInsts]]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_report $::env(FLOW_REPORTS)/7_2_eco_congestion.rpt
file delete -force $congestion_report
global_route -critical_nets_percentage 0 -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
    error "eco route: overflow is left, see $congestion_report"
}

# Antennas are cured with metal bridges alone, because a metal-only change can add no diode.
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -no_timing \
    -bridge_antennas -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/7_2_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_REPORTS)/7_2_eco_antenna.rpt

if {[llength [$block getInsts]] != $cells_before} { error "eco route: the router changed the cell count" }
foreach name [dict keys $to_route] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "eco route: $name was not routed" }
}
# Only the routed nets are taken from this DEF; the held ones are written without their wires.
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $::env(FLOW_RESULTS)/7_2_eco_scratch.def
