source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set cell_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_library [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one mode and corner a session, on the parasitics that sign-off timed
read_db $::env(FLOW_IN)
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_library.lib
foreach macro $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_library.lib
}
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# worst setup and hold slack at each port that a path reaches
set slacks {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$setup ne "INF" || $hold ne "INF"} {
        dict set slacks [get_name $port] [list [get_property $port direction] $setup $hold]
    }
}
set table [open $::env(VIEW_SLACKS) w]
dict for {name entry} $slacks {
    puts $table "$name $entry"
}
close $table

# Plain constraints are only timed, and compared port by port with the project's: the worst slack of
# each direction and check under both, and the range of the change.
if {![info exists ::env(VIEW_SDC_OUT)]} {
    set table [open $::env(VIEW_SLACKS_PROJECT)]
    set project {}
    while {[gets $table line] >= 0} {
        dict set project [lindex $line 0] [lrange $line 1 end]
    }
    close $table
    foreach direction {input output} {
        foreach {check index} {setup 1 hold 2} {
            set changes {}
            set worst {}
            dict for {name entry} $slacks {
                if {[lindex $entry 0] ne $direction || ![dict exists $project $name]} continue
                set plain [lindex $entry $index]
                set own [lindex [dict get $project $name] $index]
                if {$plain eq "INF" || $own eq "INF"} continue
                lappend changes [expr {$plain - $own}]
                if {$worst eq "" || $own < [lindex $worst 0]} { set worst [list $own $plain] }
            }
            if {![llength $changes]} continue
            set changes [lsort -real $changes]
            puts [format "port slack %s %s %s: %d ports, worst %+.3f ns, plain %+.3f ns, change %+.3f to %+.3f ns" \
                $corner $direction $check [llength $changes] {*}$worst [lindex $changes 0] [lindex $changes end]]
        }
    }
    exit
}

# mean register arrival of each clock
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrivals $name [mean_clock_arrival $name]
    puts [format "mean register clock arrival of %s at %s: %.4f ns" $name $corner [dict get $arrivals $name]]
}

# The port delays count from a register clock pin near the mean arrival (-reference_pin), which a tool
# that sees the block as one cell can't follow. They are written from the clock pin instead, as the budget
# plus the mean arrival for an input and minus it for an output.
set timer_sdc $::env(VIEW_SDC_OUT).timer
write_sdc -digits 4 $timer_sdc
set input [open $timer_sdc]
set output [open $::env(VIEW_SDC_OUT) w]
puts $output "# $corner corner: port delays count from the clock pin, with the mean register clock arrival"
dict for {name arrival} $arrivals {
    puts $output [format "# of %s (%.4f ns) added to input delays and taken off output delays" $name $arrival]
}
set rewritten 0
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
while {[gets $input line] >= 0} {
    if {[regexp $pattern $line -> direction delay clock before after]} {
        set shift [dict get $arrivals $clock]
        set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction $delay $clock $before $after]
        incr rewritten
    } elseif {[regexp {^set_(input|output)_delay|reference_pin|^\s*source\s} $line]} {
        error "port constraints: line not rewritten: $line"
    }
    puts $output $line
}
close $input
close $output
file delete $timer_sdc

if {!$rewritten} {
    error "port constraints: no port delay with a reference pin in $::env(VIEW_SDC)"
}
puts "port constraints: $rewritten port delays written to $::env(VIEW_SDC_OUT)"
