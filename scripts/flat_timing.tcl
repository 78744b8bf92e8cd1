source [file dirname [info script]]/flat_session.tcl
source [file dirname [info script]]/clock_reference.tcl

# PORT REFERENCE
# The SDC times the edge and result ports from a register near the mean clock arrival. Flat, they
# are timed from the published figure itself: each of the SDC's delays on core_clock is set again
# on the ideal clock, with the figure added on the inputs and taken off the outputs.
set figure [mean_of [dict values [plain_arrivals $sdc]]]
puts [format "flat %s: ports timed from the published insertion %.1f ps" $corner $figure]
set moved 0
foreach line [split [read [open $sdc]] "\n"] {
    if {![regexp {^set_(input|output)_delay \{\*\}\$core_clock (-max|-min) ([0-9.]+) (.*)$} $line -> kind side value ports]} continue
    set ports [subst $ports]
    set shifted [expr {$kind eq "input" ? $value + $figure : $value - $figure}]
    set_${kind}_delay -clock clk $side $shifted $ports
    incr moved
}
if {$moved < 8} {
    puts "FAIL flat $corner: the SDC's port delays on core_clock were not found"
    exit 1
}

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
