source flow/setup.tcl
load_stage $::env(FLOW_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set pins [open $::env(ANTENNA_PINS)]
set entries [lsearch -all -inline -not [split [read $pins] \n] {}]
close $pins

# a diode beside each pin that the open checker found, and the net routed again
if {[llength $entries]} {
    global_route -start_incremental
    set master [[ord::get_db] findMaster $antenna_cell]
    set diodes {}
    foreach entry $entries {
        lassign $entry net_name pin_name
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set box [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getBBox]
        set net [$block findNet $net_name]
        set diode [odb::dbInst_create $block $master antenna_diode_[llength $diodes]]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend diodes $diode
        puts "antenna diode on $net_name at $pin_name"
    }
    global_connect

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -droute_end_iter $route_end_iteration -output_drc $::env(FLOW_REPORTS)/6_2_antenna_drc.rpt -verbose 1
}

run_hook antenna_diodes
save_stage 6_2_antenna
