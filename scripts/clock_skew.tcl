source [file dirname [info script]]/flat_session.tcl

source [file dirname [info script]]/clock_reference.tcl

# The ECO's build keeps 15 ps less in hand and passes CLOCK_INSERTION_LIMIT=595.
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 580.0}]
set skew_limit 100.0

# SINKS
# Every flop on clk at either level counts, each at the late arrival of its active edge, so the
# 5% derate does not enter the skew. Clock gates are no sinks and are left out, but the registers
# behind them carry the gate's delay. SRAM clock pins are listed apart and not judged here,
# because their paths stay inside one level and the slack checks cover them.
set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
    puts "FAIL clock skew: no clock clk"
    exit 1
}
set registers {}
set srams {}
foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -clock_pins -${edge}_clock clk] {
        set arrival [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        if {abs($arrival) > 1e6} {
            puts "FAIL clock skew: clk does not reach [get_full_name $pin]"
            exit 1
        }
        set entry [list [get_full_name $pin] $arrival]
        if {[get_property [$pin instance] is_memory]} { lappend srams $entry } else { lappend registers $entry }
    }
}
if {![llength $registers]} {
    puts "FAIL clock skew: no register on clk"
    exit 1
}

# LEVELS
proc level_of {name} {
    foreach instance $::block_instances {
        if {[string match $instance/* $name]} { return $instance }
    }
    return $::design
}
set levels [dict create]
foreach entry $registers {
    lassign $entry name arrival
    dict lappend levels [level_of $name] $arrival
}
dict for {level arrivals} $levels {
    puts [format "%-16s %6d registers, arrival %.1f to %.1f ps" $level [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# SRAMS
foreach entry [lsort -real -decreasing -index 1 $srams] {
    puts [format "sram %s arrival %.1f ps" {*}$entry]
}

# VERDICT
set ranked [lsort -real -index 1 $registers]
puts "earliest registers:"
foreach entry [lrange $ranked 0 4] { puts [format "    %.1f ps %s" [lindex $entry 1] [lindex $entry 0]] }
puts "latest registers:"
foreach entry [lreverse [lrange $ranked end-4 end]] { puts [format "    %.1f ps %s" [lindex $entry 1] [lindex $entry 0]] }

# PUBLISHED FIGURE AND PORT REGISTERS
set plain [plain_arrivals $sdc]
set figure [mean_of [dict values $plain]]
puts [format "clk published insertion %.1f ps at %s: mean over %d registers without derate" $figure $corner [dict size $plain]]
set offsets [port_offsets $plain $figure]
set outside [lmap entry $offsets { expr {abs([lindex $entry 1]) > $port_window ? $entry : [continue]} }]
puts [format "port registers: %d, offset %.1f to %.1f ps from the figure (window %.0f ps)" [llength $offsets] \
    [lindex $offsets end 1] [lindex $offsets 0 1] $port_window]
foreach entry [lrange [lsort -real -decreasing -index 1 [lmap e $outside { list [lindex $e 0] [expr {abs([lindex $e 1])}] [lindex $e 1] }]] 0 9] {
    puts [format "    %+.1f ps %s" [lindex $entry 2] [lindex $entry 0]]
}

set earliest [lindex $ranked 0 1]
set insertion [lindex $ranked end 1]
set skew [expr {$insertion - $earliest}]
puts [format "clk insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d registers" \
    $insertion $insertion_limit $skew $skew_limit [llength $registers]]
set failed 0
if {[llength $outside]} {
    puts "FAIL clock reference: [llength $outside] port registers outside the window at $corner"
    set failed 1
} else {
    puts "PASS clock reference $corner"
}
if {$corner ne "SS"} {
    puts "insertion and skew are judged at SS"
    exit $failed
}
if {$insertion > $insertion_limit} {
    puts "FAIL clock insertion"
    set failed 1
} else {
    puts "PASS clock insertion"
}
if {$skew > $skew_limit} {
    puts "FAIL clock skew"
    set failed 1
} else {
    puts "PASS clock skew"
}
exit $failed
