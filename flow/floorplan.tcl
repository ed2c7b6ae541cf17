source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# die from the macros and the cell estimate
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core_target [expr {($macro_area + $cell_area_estimate) / $target_utilization}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set a $die_aspect
set b [expr {-2.0 * ($margin_y + $a * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($a * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f)" \
    $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

proc snap {value grid origin direction} {
    set steps [expr {($value - $origin) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $grid}]
}

proc fix_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

proc add_mouth {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDefUnits]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Each pair is stacked from the top down with its upper macro at R0 (pins on its lower edge) and its lower
# macro at MX, so that both face the shared channel. Macro edges sit on the row grid, so a channel can come
# out a little over its minimum.
proc place_column {pairs master x_left y_top mouth_side} {
    global row_height core_y0 pair_channel wide_channels pair_gap macro_halo mouth_depth
    set dbu [[ord::get_db_block] getDefUnits]
    set top $y_top
    foreach pair $pairs {
        set upper [find_macro [lindex $pair 0] $master]
        set lower [find_macro [lindex $pair 1] $master]
        set width [expr {[[$upper getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$upper getMaster] getHeight] / double($dbu)}]
        set channel $pair_channel
        if {[dict exists $wide_channels [lindex $pair 0]]} {
            set channel [dict get $wide_channels [lindex $pair 0]]
        }
        set upper_y [snap [expr {$top - $height}] $row_height $core_y0 down]
        set lower_y [snap [expr {$upper_y - $channel - $height}] $row_height $core_y0 down]
        fix_macro $upper $x_left $upper_y R0
        fix_macro $lower $x_left $lower_y MX
        set channel_y0 [expr {$lower_y + $height}]
        # The keep-out reaches past the halo too, where the channel's routes fan out along the column.
        set outer_y0 [expr {$channel_y0 - $mouth_depth}]
        set outer_y1 [expr {$upper_y + $mouth_depth}]
        if {$mouth_side eq "east"} {
            set x_edge [expr {$x_left + $width}]
            add_mouth [expr {$x_edge - $mouth_depth}] $channel_y0 [expr {$x_edge + $macro_halo}] $upper_y
            add_mouth [expr {$x_edge + $macro_halo}] $outer_y0 [expr {$x_edge + $macro_halo + $mouth_depth}] $outer_y1
        } else {
            add_mouth [expr {$x_left - $macro_halo}] $channel_y0 [expr {$x_left + $mouth_depth}] $upper_y
            add_mouth [expr {$x_left - $macro_halo - $mouth_depth}] $outer_y0 [expr {$x_left - $macro_halo}] $outer_y1
        }
        set top [expr {$lower_y - $pair_gap}]
    }
    return [expr {$top + $pair_gap}]
}

# macro columns below the north strip
set column_top [expr {$core_y1 - $north_strip - $macro_halo}]
set west_x [snap [expr {$core_x0 + $macro_halo}] $site_width $core_x0 up]
set west_bottom [place_column $west_pairs $west_master $west_x $column_top east]

set east_width [expr {[[[ord::get_db] findMaster $east_master] getWidth] / double($dbu)}]
set east_x [snap [expr {$core_x1 - $macro_halo - $east_width}] $site_width $core_x0 down]
place_column $east_pairs $east_master $east_x $column_top west

# weight memory facing north at the south-east corner
set weights [find_macro $weight_macro $weight_master]
set weight_width [expr {[[$weights getMaster] getWidth] / double($dbu)}]
set weight_x [snap [expr {$core_x1 - $macro_halo - $weight_width}] $site_width $core_x0 down]
set weight_y [snap [expr {$core_y0 + $macro_halo}] $row_height $core_y0 up]
fix_macro $weights $weight_x $weight_y MX

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc expand_groups {groups} {
    set names {}
    foreach group $groups {
        set kind [lindex $group 0]
        switch $kind {
            single { lappend names {*}[lrange $group 1 end] }
            bus {
                lassign $group kind bus width
                for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[$bit\]" }
            }
            interleave {
                lassign $group kind first second width
                for {set bit 0} {$bit < $width} {incr bit} { lappend names "$first\[$bit\]" "$second\[$bit\]" }
            }
        }
    }
    return $names
}

set north_pins [expand_groups $north_groups]
set north_x0 [expr {$pin_edge_margin}]
set north_step [expr {($die_width - 2 * $pin_edge_margin) / ([llength $north_pins] - 1)}]
set index 0
foreach name $north_pins {
    set x [snap [expr {$north_x0 + $index * $north_step}] $track_pitch_x 0 down]
    place_pin -pin_name $name -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}

# west pins beside the south band, listed north to south
set west_pins [expand_groups $west_groups]
set band_top [expr {$west_bottom - $macro_halo}]
set west_step [expr {($band_top - $core_y0 - 2 * $pin_edge_margin) / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
    set y [snap [expr {$band_top - $pin_edge_margin - $index * $west_step}] $track_pitch_y 0 down]
    place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer

run_hook floorplan
save_stage 2_floorplan
