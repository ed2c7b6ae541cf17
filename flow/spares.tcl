source flow/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# free rows, as cut round the macros and their halos
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# macro columns: macros that share a west edge, each with the rows between them as channels
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {round([$box xMin] / double($dbu))}]
    dict lappend columns $key [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set blocked {}
set channels {}
set lone_macros {}
dict for {key macros} $columns {
    set macros [lsort -real -index 1 $macros]
    if {[llength $macros] == 1} {
        lappend lone_macros [lindex $macros 0]
        lassign [lindex $macros 0] x0 y0 x1 y1
        lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        continue
    }

    # a column near the core edge takes the rows beside it into its channels
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $macros { lindex $box 0 }]] - $macro_halo}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $macros { lindex $box 2 }]] + $macro_halo}]
    if {$x0 - $core_x0 < $spare_pitch / 2} { set x0 $core_x0 }
    if {$core_x1 - $x1 < $spare_pitch / 2} { set x1 $core_x1 }
    set y0 [expr {[lindex $macros 0 1] - $macro_halo}]
    lappend blocked [list $x0 $y0 $x1 $core_y1]

    set tops [lmap box $macros { expr {[lindex $box 3] + $macro_halo} }]
    set bottoms [lmap box [lrange $macros 1 end] { expr {[lindex $box 1] - $macro_halo} }]
    lappend bottoms $core_y1
    foreach top $tops bottom $bottoms {
        if {$bottom - $top >= 2 * $row_height} {
            lappend channels [list $x0 $top $x1 $bottom]
        }
    }
}

proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

set row_spans {}
foreach row $rows {
    lassign $row x0 y0 x1
    dict lappend row_spans [expr {int(floor(($y0 - $core_y0) / $row_height + 0.5))}] [list $x0 $x1]
}

proc in_row {x y} {
    set index [expr {int(floor(($y - $::core_y0) / $::row_height))}]
    if {![dict exists $::row_spans $index]} { return 0 }
    foreach span [dict get $::row_spans $index] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

# placed cell area by 10 um square, from the first placement
set sample 10.0
set cell_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [list [expr {int(([$box xCenter] / double($dbu) - $core_x0) / $sample)}] \
        [expr {int(([$box yCenter] / double($dbu) - $core_y0) / $sample)}]]
    dict incr cell_area $key [expr {round([$master getWidth] * [$master getHeight] / double($dbu * $dbu))}]
}

# Full groups: one in the open rows of each tile of a grid of about the pitch, and two where the first
# placement filled the tile beyond the dense share. A tile that the first placement left empty still gets
# one, because the port buffers and the repair come later.
set group_places {}
set tiles_x [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set tiles_y [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_w [expr {($core_x1 - $core_x0) / $tiles_x}]
set tile_h [expr {($core_y1 - $core_y0) / $tiles_y}]
for {set row 0} {$row < $tiles_y} {incr row} {
    for {set col 0} {$col < $tiles_x} {incr col} {
        set points {}
        set area 0
        for {set i [expr {int($col * $tile_w / $sample)}]} {$i < int(($col + 1) * $tile_w / $sample)} {incr i} {
            for {set j [expr {int($row * $tile_h / $sample)}]} {$j < int(($row + 1) * $tile_h / $sample)} {incr j} {
                set x [expr {$core_x0 + ($i + 0.5) * $sample}]
                set y [expr {$core_y0 + ($j + 0.5) * $sample}]
                if {[is_blocked $x $y] || ![in_row $x $y]} continue
                lappend points [list $x $y]
                if {[dict exists $cell_area [list $i $j]]} { incr area [dict get $cell_area [list $i $j]] }
            }
        }
        if {[llength $points] == 0} continue
        set share [expr {$area / ([llength $points] * $sample * $sample)}]
        set axis [expr {$tile_w >= $tile_h ? 0 : 1}]
        if {$share > $spare_dense_share && [llength $points] > 1} {
            set points [lsort -real -index $axis $points]
            set half [expr {[llength $points] / 2}]
            set parts [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
        } else {
            set parts [list $points]
        }
        foreach part $parts {
            set mean_x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
            set mean_y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
            set best [lindex [lsort -real -index 2 [lmap point $part {
                list {*}$point [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
            }]] 0]
            lappend group_places [list full {*}[lrange $best 0 1]]
        }
    }
}

# small groups along each channel, about a pitch apart on its centre line
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set count [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
    set step [expr {($x1 - $x0) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        lappend group_places [list small [expr {$x0 + ($i + 0.5) * $step}] [expr {($y0 + $y1) / 2}]]
    }
}
# one between each two neighbouring north interfaces, in the north strip
set spans {}
foreach pattern $spare_north_interfaces {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box yMin] / double($dbu) > $core_y1} { lappend xs [expr {[$box xCenter] / double($dbu)}] }
        }
    }
    if {[llength $xs] == 0} { error "no north pins match $pattern" }
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set spans [lsort -real -index 0 $spans]
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    lappend group_places [list small [expr {([lindex $left 1] + [lindex $right 0]) / 2}] [expr {$core_y1 - $north_strip / 2}]]
}

# one beside each lone macro
foreach macro $lone_macros {
    lassign $macro x0 y0 x1 y1
    lappend group_places [list small [expr {$x0 - $macro_halo - $spare_small_offset}] [expr {($y0 + $y1) / 2}]]
}

# each group's cells on sites of the nearest free rows, in two rows for a full group
proc nearest_row {x y width} {
    set best {}
    foreach row $::rows {
        lassign $row x0 y0 x1 orient
        if {$x1 - $x0 < $width} continue
        set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set cost [expr {abs($y0 + $::row_height / 2 - $y) + abs($start + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $y0 $x0 $orient] }
    }
    return [lrange $best 1 end]
}

proc group_width {kinds} {
    set width 0
    foreach {kind count} $kinds {
        set width [expr {$width + $count * [[[ord::get_db] findMaster $kind] getWidth] / double($::dbu)}]
    }
    return $width
}

proc place_cell {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

set clock_net [$block findNet clk]
set scan_enable_net [$block findNet scan_en]

# The core reset, as the registers on the ungated clock see it. Registers without a reset have theirs
# tied high, and those nets are passed over.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set resets {}
foreach iterm [$clock_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set source [driver [$reset getNet]]
    if {$source eq "" || [string match *tie* [[[$source getInst] getMaster] getName]]} continue
    dict incr resets [[$reset getNet] getName]
}
set reset_net [$block findNet [lindex [lsort -integer -stride 2 -index 1 -decreasing $resets] 0]]
set reset_source [driver $reset_net]
puts "spares: clock [$clock_net getName], reset [$reset_net getName] from [[$reset_source getInst] getName],\
    scan enable [$scan_enable_net getName]"

set created 0
set area 0.0
set report [open $::env(FLOW_REPORTS)/spare_groups.txt w]
foreach place $group_places {
    lassign $place size x y
    set kinds [expr {$size eq "full" ? $spare_full_group : $spare_small_group}]
    set group [format "spare_x%04dy%04d" [expr {round($x)}] [expr {round($y)}]]

    set low [odb::dbNet_create $block ${group}_lo]
    set high [odb::dbNet_create $block ${group}_hi]
    set cells {}
    foreach {kind count} [concat $kinds [list $spare_tie_low 1 $spare_tie_high 1]] {
        set master [[ord::get_db] findMaster $kind]
        set short [string map {sg13g2_ ""} $kind]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${group}_${short}_$i]
            lappend cells $inst
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            if {$kind eq $spare_tie_low} {
                [$inst findITerm L_LO] connect $low
                $inst setDoNotTouch 1
            } elseif {$kind eq $spare_tie_high} {
                [$inst findITerm L_HI] connect $high
                $inst setDoNotTouch 1
            } elseif {$kind eq $spare_flop} {
                # A spare flop is clocked, reset and scanned from the start, and holds its own output.
                set hold [odb::dbNet_create $block [$inst getName]_q]
                [$inst findITerm Q] connect $hold
                [$inst findITerm D] connect $hold
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset_net
                [$inst findITerm SCE] connect $scan_enable_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                $inst setDoNotTouch 1
            }
        }
    }

    set rows_used [expr {$size eq "full" ? 2 : 1}]
    set width [expr {ceil([group_width $kinds] + 2 * 1.92) / $rows_used}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    lassign [nearest_row $x $y $width] start row_y row_x0 orient
    set start [expr {$row_x0 + round(($start - $row_x0) / $site_width) * $site_width}]
    set cursor $start
    set line 0
    foreach inst $cells {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$cursor + $cell_width > $start + $width + 0.001 && $line + 1 < $rows_used} {
            incr line
            lassign [nearest_row [expr {$start + $width / 2}] [expr {$row_y + 1.5 * $row_height}] $width] start row_y row_x0 orient
            set start [expr {$row_x0 + round(($start - $row_x0) / $site_width) * $site_width}]
            set cursor $start
        }
        place_cell $inst $cursor $row_y $orient
        set cursor [expr {$cursor + $cell_width}]
    }
    incr created [llength $cells]
    puts $report [format "%-20s %-5s %8.2f %8.2f" $group $size $start $row_y]
}
close $report
global_connect

puts [format "spares: %d groups, %d cells, %.0f um2" [llength $group_places] $created $area]
run_hook spares
save_stage 4_1_spares
