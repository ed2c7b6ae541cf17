source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ANTENNA_DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)

# each violating net with the pin it was found at
set found {}
set report [open $::env(ANTENNA_REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} { dict set found [list $net $pin] 1 }
}
close $report
set pins [open $::env(ANTENNA_PINS) w]
foreach entry [dict keys $found] { puts $pins $entry }
close $pins
puts "antenna check: [dict size $found] pins"
