# TOP ECO ON THE ROUTED DATABASE: HOLD AT THE RESET PORTS, PORT REGISTERS' CLOCK LEAVES
# Run through ORFS 'run' with CORNERS = fast, after the final report, on the sign-off command's
# extraction at FF. Both edits share one ECO round (eco_route.tcl).
#
# RESET PORTS. In shift, test_mode puts the
# reset ports in place of their synchronizers, so rst_n and reg_rst_n are plain inputs held 0 ps
# after the mean arrival of their clock, and each reaches its synchronizer's first stage through
# its input buffer alone. Those first stages sit on late leaves: route 6 missed shift hold by
# 18.6 ps (rst_n) and 10.9 ps (reg_rst_n) at sign-off. Each such pin gets delay cells
# (ECO_DELAY_CELL) ahead of it, one at a time, until its hold slack in shift at FF, on the
# sign-off command's extraction, reaches ECO_HOLD_MARGIN. The new cells are legalized alone and
# routed by eco_route.tcl; the result is 6_1_fill.odb, from which 'do-6_report' and 'do-gds'
# write the final views.
#
# Only paths that start at a port of ECO_PORTS are mended. Every other endpoint within the margin
# is listed and left, so that the ECO cannot reach past the reset ports.
set ::eco_corner fast
set ::eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set margin $::env(ECO_HOLD_MARGIN)
set ports $::env(ECO_PORTS)
set cell $::env(ECO_DELAY_CELL)
set most 4
set skew_regs $::env(ECO_SKEW_REGS)
set skew_radius [expr {$::env(ECO_SKEW_RADIUS) * 1000}]
set skew_most $::env(ECO_SKEW_MOST)

proc hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "eco: no hold path to [get_full_name $pin]" }
    return [get_property [lindex $paths 0] slack]
}

report_worst_slack -min -digits 1
set mend {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set slack [format %.1f [get_property $path slack]]
    if {$start in $ports} {
        lappend mend $end
        puts "eco: $start to [get_full_name $end], hold $slack ps: mended"
    } else {
        puts "eco: $start to [get_full_name $end], hold $slack ps: not a reset port path, left"
    }
}
if {![llength $mend]} { error "eco: no path from $ports within $margin ps of hold" }

eco_open
set block [ord::get_db_block]
set added 0
foreach end $mend {
    set name [get_full_name $end]
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin $name" }
    lassign [[$iterm getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set slack [hold_slack $end]
    set count 0
    while {$slack < $margin} {
        if {$count == $most} { error "eco: $name still at [format %.1f $slack] ps after $most delay cells" }
        set net [$iterm getNet]
        insert_buffer -net [$net getName] -load_pins [list $end] -buffer_cell $cell -location $location \
            -buffer_name eco_port_hold_$added -net_name eco_port_hold_net_$added
        incr added
        incr count
        set slack [hold_slack $end]
        puts "eco: $name after $count $cell, hold [format %.1f $slack] ps (new wires not yet extracted)"
    }
}
puts "eco: $added delay cells added"

# The clock arrival at a register's clock pin, in ps
proc clock_arrival {inst} {
    set pin [get_pins "[get_full_name [sta_inst $inst]]/CLK"]
    return [get_property $pin arrival_max_rise]
}
# Registers are named as in the RTL, without the escapes and the cell-type suffix of the netlist
set by_register [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set by_register $register $inst
    }
}
foreach name [split [string trim $skew_regs]] {
    if {![dict exists $by_register $name]} { error "eco: no register $name" }
    set inst [dict get $by_register $name]
    set clk [$inst findITerm CLK]
    set leaf [$clk getNet]
    set own [clock_arrival $inst]
    lassign [$inst getLocation] rx ry
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $leaf} continue
        set driver ""
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {$sink eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set sink [$iterm getInst] }
        }
        if {$driver eq "" || $sink eq ""} continue
        lassign [$driver getLocation] dx dy
        if {hypot($dx - $rx, $dy - $ry) > $skew_radius} continue
        set arrival [clock_arrival $sink]
        if {$arrival < $own - $skew_most || $arrival >= $own} continue
        if {$best eq "" || $arrival < [lindex $best 1]} { set best [list $net $arrival] }
    }
    if {$best eq ""} { error "eco: no leaf within reach for $name" }
    lassign $best target arrival
    $clk disconnect
    $clk connect $target
    puts [format "eco: %s from %s (%.1f ps) to %s (%.1f ps)" $name [$leaf getName] $own [$target getName] $arrival]
    foreach {kind pin} [list setup D hold D setup QN hold QN] {
        set delay [dict get {setup max hold min} $kind]
        set option [expr {$pin eq "D" ? "-to" : "-through"}]
        set paths [find_timing_paths -path_delay $delay $option [get_pins "[get_full_name [sta_inst $inst]]/$pin"] -group_path_count 1]
        if {[llength $paths]} {
            puts [format "eco: %s %s through %s %.1f ps (moved wire not yet extracted)" $name $kind $pin [get_property [lindex $paths 0] slack]]
        }
    }
}
eco_close

# The new wires have no extraction here: sign-off's own run judges the result.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
