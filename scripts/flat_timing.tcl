source [file dirname [info script]]/flat_session.tcl

# Setup is judged at SS and hold at FF, both in functional mode.
if {$corner eq "SS"} {
    set side max
    set check setup
} else {
    set side min
    set check hold
}

# WORST PATHS
report_checks -path_delay $side -group_path_count 20 -format end
report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew} -digits 1

# BOUNDARY PATHS
foreach instance $block_instances {
    set ends [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1]
    if {![llength $ends]} {
        puts "FAIL flat $check $corner: no timed path crosses $instance"
        exit 1
    }
    set slack [lindex [lsort -real [lmap end $ends { get_property $end slack }]] 0]
    puts [format "%s boundary %s slack %.1f ps" $instance $check $slack]
}

# VERDICT
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
if {abs($worst) > 1e6} {
    puts "FAIL flat $check $corner: no constrained path"
    exit 1
}
puts [format "flat %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $corner $worst $total $failing]
if {$worst < 0} {
    puts "FAIL flat $check $corner"
    exit 1
}
puts "PASS flat $check $corner"
