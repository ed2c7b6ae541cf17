source flow/setup.tcl
load_stage $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_swap]

# scan flops in serpentine order over strips of the core
set strip [expr {round(100.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# A synchronizer's first stage is followed at once by its own second stage, so that it feeds nothing
# but that stage and no chain ends on it.
proc q_loads {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}
set followers {}
foreach inst $ordered {
    if {![string match $sync_first_stage [$inst getName]]} continue
    set loads [q_loads $inst]
    if {[llength $loads] != 1} {
        error "synchronizer stage [$inst getName] drives [llength $loads] cells"
    }
    dict set followers [$inst getName] [lindex $loads 0]
}
set held [lmap follower [dict values $followers] { $follower getName }]
set chain_order {}
foreach inst $ordered {
    set name [$inst getName]
    if {$name in $held} continue
    lappend chain_order $inst
    if {[dict exists $followers $name]} { lappend chain_order [dict get $followers $name] }
}

# eight chains of equal length, cut where no pair is split and where the last flop is on clk
proc chain_end_allowed {inst} {
    set name [$inst getName]
    if {[string match $::sync_first_stage $name]} { return 0 }
    foreach pattern $::port_domain_flops {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set total [llength $chain_order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {round(($chain + 1) * $total / double($scan_chains)) - 1}]
    if {[string match $sync_first_stage [[lindex $chain_order $end] getName]]} { incr end }

    # A cut in the reg_clk domain takes the next flop on clk, which is no synchronizer stage, as the
    # chain's last, so that the chains stay balanced.
    if {![chain_end_allowed [lindex $chain_order $end]]} {
        set next [expr {$end + 1}]
        while {$next < $total && (![chain_end_allowed [lindex $chain_order $next]]
                || [[lindex $chain_order $next] getName] in $held)} {
            incr next
        }
        if {$next >= $total} { error "scan chain $chain: no flop on clk is left to end it" }
        set moved [lindex $chain_order $next]
        set chain_order [linsert [lreplace $chain_order $next $next] [expr {$end + 1}] $moved]
        incr end
    }
    lappend chains [lrange $chain_order $start $end]
    set start [expr {$end + 1}]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set chain 0
foreach flops $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # the RTL ties scan_out low: drop the tie cell and drive the port from the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $port connect $previous
    puts "scan chain $chain: [llength $flops] flops, ends on [[lindex $flops end] getName]"
    incr chain
}

run_hook scan_stitch
save_stage 4_2_stitch
