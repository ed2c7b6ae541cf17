source flow/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -add_connect
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
set tm1_spacing [expr {$tm1_strap_pitch / 2.0 - $tm1_strap_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_spacing \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 4.0}] -extend_to_core_ring
set tm2_spacing [expr {$tm2_strap_pitch / 2.0 - $tm2_strap_width}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_spacing \
    -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 4.0}] -extend_to_core_ring
# Vias from the rails are held to four columns, so that each stack under a wide strap blocks few tracks.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps over every macro, joining its Metal4 supply pins to TopMetal1
define_pdn_grid -name macro_grid -macro -cells [join $macro_masters |] -voltage_domains CORE -halo 1.0
set m5_spacing [expr {$m5_strap_pitch / 2.0 - $m5_strap_width}]
add_pdn_stripe -grid macro_grid -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4.0}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Where a rail ends under a TopMetal1 strap at a macro's halo, its via stack can land on the macro strap's
# own via to TopMetal1, and the two arrays break the cut spacing. Such a stack is taken out, because the
# rail is joined at every other strap it crosses.
proc via_layers {box} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set strap_height [expr {round($m5_strap_width * $dbu)}]
foreach name {VDD VSS} {
    set stacks {}
    set strap_vias {}
    set lower_vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            if {[via_layers $box] eq {Metal5 TopMetal1}} {
                if {[$box getDY] < $strap_height} { lappend stacks $box } else { lappend strap_vias $box }
            } else {
                lappend lower_vias $box
            }
        }
    }
    set doomed {}
    foreach stack $stacks {
        set clash 0
        foreach other $strap_vias {
            if {[$stack xMin] < [$other xMax] && [$other xMin] < [$stack xMax] &&
                [$stack yMin] < [$other yMax] && [$other yMin] < [$stack yMax]} {
                set clash 1
                break
            }
        }
        if {!$clash} continue
        lappend doomed $stack
        foreach lower $lower_vias {
            if {[$lower xMin] >= [$stack xMin] && [$lower xMax] <= [$stack xMax] &&
                [$lower yMin] >= [$stack yMin] && [$lower yMax] <= [$stack yMax]} {
                lappend doomed $lower
            }
        }
    }
    foreach box $doomed { odb::dbSBox_destroy $box }
    puts "rail stacks on macro strap vias: [llength $doomed] vias of $name removed"
}

# Routes to and from the channel mouths turn along the inner edge of each macro column, where a rail's via
# stack would take Metal2 to Metal5 tracks. Stacks in that corridor are taken out, so the rails there are
# joined at the next strap of their net.
set columns {}
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $core_centre ? "west" : "east"}]
    if {![dict exists $columns $side]} { dict set columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign [dict get $columns $side] x0 y0 x1 y1
    dict set columns $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set corridor [expr {round($corridor_width * $dbu)}]
set corridors {}
foreach {side box} $columns {
    lassign $box x0 y0 x1 y1
    if {$side eq "west"} {
        lappend corridors [list [expr {$x1 + $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo + $corridor}] [expr {$y1 + $halo}]]
    } else {
        lappend corridors [list [expr {$x0 - $halo - $corridor}] [expr {$y0 - $halo}] [expr {$x0 - $halo}] [expr {$y1 + $halo}]]
    }
}
foreach name {VDD VSS} {
    set doomed {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [lindex [via_layers $box] 1] eq "TopMetal2"} continue
            foreach area $corridors {
                lassign $area x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    lappend doomed $box
                    break
                }
            }
        }
    }
    foreach box $doomed { odb::dbSBox_destroy $box }
    puts "rail stacks in the column corridors: [llength $doomed] vias of $name removed"
}

# Taps leave the south side of the ring on TopMetal2 for the die edge. The outer ring is cut where the
# inner net's taps cross it, and every tap ends in a supply pin on the edge.
set tap_current [expr {$power_estimate_mw * $power_margin / $supply_volts / $taps_per_rail * $tap_share}]
set tap_width [expr {max($tap_min_width, $tap_current / ($current_use * $tm2_current_ma_per_um))}]
set tap_width [expr {ceil($tap_width * 2.0) / 2.0}]
puts [format "supply taps: %.1f mA each, %.1f um wide" $tap_current $tap_width]

set tm2 [[ord::get_db_tech] findLayer TopMetal2]
proc south_side {net layer} {
    set lowest ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING"} continue
            if {$lowest eq "" || [$box yMin] < [$lowest yMin]} { set lowest $box }
        }
    }
    return $lowest
}
set sides {}
foreach name {VDD VSS} {
    dict set sides $name [south_side [$block findNet $name] $tm2]
}
set outer [expr {[[dict get $sides VDD] yMin] < [[dict get $sides VSS] yMin] ? "VDD" : "VSS"}]
set inner [expr {$outer eq "VDD" ? "VSS" : "VDD"}]

# Each tap stands under a TopMetal1 strap of its own net, so that it meets none of the other net's vias
# down to the ring, and the taps spread evenly along the edge.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set core [$block getCoreArea]
set half [expr {round($tap_width * $dbu / 2.0)}]
set clearance [expr {round(2.0 * $dbu)}]
set tap_places {}
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm1 || [$box getWireShapeType] ne "STRIPE"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set straps [lsort -integer -unique $straps]
    set span [expr {[$core dx] / $taps_per_rail}]
    set offset [expr {$name eq "VDD" ? $span / 4 : 3 * $span / 4}]
    for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
        set wanted [expr {[$core xMin] + $span * $tap + $offset}]
        set nearest [lindex [lsort -integer -index 1 [lmap x $straps { list $x [expr {abs($x - $wanted)}] }]] 0 0]
        dict lappend tap_places $name [expr {$nearest / 10 * 10}]
    }
}

# cut the outer ring's south side around the inner taps
set side_tops {}
foreach name {VDD VSS} { dict set side_tops $name [[dict get $sides $name] yMax] }
set outer_box [dict get $sides $outer]
set outer_wire [$outer_box getSWire]
set y0 [$outer_box yMin]
set y1 [$outer_box yMax]
set x_start [$outer_box xMin]
set x_end [$outer_box xMax]
odb::dbSBox_destroy $outer_box
set x $x_start
foreach centre [lsort -integer [dict get $tap_places $inner]] {
    odb::dbSBox_create $outer_wire $tm2 $x $y0 [expr {$centre - $half - $clearance}] $y1 RING
    set x [expr {$centre + $half + $clearance}]
}
odb::dbSBox_create $outer_wire $tm2 $x $y0 $x_end $y1 RING

set pin_height [expr {round(2.0 * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set side_top [dict get $side_tops $name]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setIoType INOUT
    }
    foreach centre [dict get $tap_places $name] {
        odb::dbSBox_create $swire $tm2 [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] $side_top STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm2 [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $pin_height}]
        $pin setPlacementStatus FIRM
        puts [format "tap %s TopMetal2 %.2f %.2f" $name [expr {$centre / double($dbu)}] [expr {[$die yMin] / double($dbu) + 1.0}]]
    }
}

run_hook pdn
save_stage 3_pdn
