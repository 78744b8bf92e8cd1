# TOP ECO ON THE ROUTED DATABASE: HOLD AT THE RESET PORTS, REGISTERS' CLOCK LEAVES
# Run through ORFS 'run' with CORNERS = fast, after the final report, on the sign-off command's
# extraction at FF. The edits share one ECO round (eco_route.tcl): delay cells at the reset ports,
# named port registers onto an earlier leaf (ECO_SKEW_REGS), and registers at the far end of a
# long leaf onto the leaf whose driver is nearest (ECO_LEAF_SLEW).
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
if {![llength $mend]} { puts "eco: no path from $ports within $margin ps of hold, none to mend" }

# One delay cell ahead of a pin, placed at its instance
set ::eco_added 0
proc insert_delay {at} {
    global cell
    set iterm [sta::sta_to_db_pin $at]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin [get_full_name $at]" }
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -load_pins [list $at] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$::eco_added -net_name eco_hold_net_$::eco_added
    incr ::eco_added
}

# Delay cells ahead of an endpoint pin, one at a time, until its hold slack reaches the margin
proc mend_hold {end} {
    global margin most cell
    set count 0
    while {[hold_slack $end] < $margin} {
        if {$count == $most} { error "eco: [get_full_name $end] still at [format %.1f [hold_slack $end]] ps after $most delay cells" }
        insert_delay $end
        incr count
        puts "eco: [get_full_name $end] after $count $cell, hold [format %.1f [hold_slack $end]] ps (new wires not yet extracted)"
    }
}

eco_open
set block [ord::get_db_block]
foreach end $mend { mend_hold $end }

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
# A register moved onto another leaf: its clock pin joins the target leaf, and every endpoint that
# its own paths reach within the hold margin gets delay cells.
proc move_register {name inst target arrival} {
    global margin most
    set clk [$inst findITerm CLK]
    set leaf [$clk getNet]
    set own [clock_arrival $inst]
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
    # The earlier launch takes hold from the paths that start at the register. Each endpoint
    # within the margin gets delay cells ahead of the load pin of the register's output net that
    # leads to it, so that only the register's own paths are slowed, by about what the move took
    # off; cells at the endpoint itself would slow every path into it (on the third trial, two at
    # core_rdata[27]'s D broke setup from the core reset by 69.5 ps at SS).
    # The endpoints are taken first: a new cell invalidates the paths found before it.
    set ends {}
    foreach path [find_timing_paths -path_delay min -from [get_pins "[get_full_name [sta_inst $inst]]/CLK"] \
                      -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        puts "eco: [get_full_name [get_property $path endpoint]] from $name, hold [format %.1f [get_property $path slack]] ps: mended"
        lappend ends [get_property $path endpoint]
    }
    # A register's output can reach an endpoint over several branches: the branch with the
    # worst hold is chosen again before each cell.
    foreach end $ends {
        set count 0
        while {[hold_slack $end] < $margin} {
            if {$count == 2 * $most} { error "eco: [get_full_name $end] still within the margin after $count delay cells" }
            set at ""
            set worst ""
            foreach load [[[$inst findITerm QN] getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} { error "eco: no timing pin for [[$load getInst] getName]" }
                set paths [find_timing_paths -path_delay min -through $pin -to $end -group_path_count 1]
                if {![llength $paths]} continue
                set slack [get_property [lindex $paths 0] slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack; set at $pin }
            }
            if {$at eq "" || $worst >= $margin} { error "eco: the hold miss at [get_full_name $end] does not come from $name" }
            insert_delay $at
            incr count
            puts "eco: [get_full_name $end] after $count $::cell, the last at [get_full_name $at], hold [format %.1f [hold_slack $end]] ps (new wires not yet extracted)"
        }
    }
}

# The clock leaves with their drivers, and the arrival at one register clock pin of each
proc clock_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {$sink eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set sink [$iterm getInst] }
        }
        if {$driver eq "" || $sink eq ""} continue
        lappend leaves [list $net $driver $sink]
    }
    return $leaves
}

# PORT REGISTERS ONTO AN EARLIER LEAF (ECO_SKEW_REGS): the earliest leaf whose driver lies within
# ECO_SKEW_RADIUS and whose registers arrive at most ECO_SKEW_MOST earlier.
foreach name [split [string trim $skew_regs]] {
    if {![dict exists $by_register $name]} { error "eco: no register $name" }
    set inst [dict get $by_register $name]
    set leaf [[$inst findITerm CLK] getNet]
    set own [clock_arrival $inst]
    lassign [$inst getLocation] rx ry
    set best ""
    foreach entry [clock_leaves] {
        lassign $entry net driver sink
        if {$net eq $leaf} continue
        lassign [$driver getLocation] dx dy
        if {hypot($dx - $rx, $dy - $ry) > $skew_radius} continue
        set arrival [clock_arrival $sink]
        if {$arrival < $own - $skew_most || $arrival >= $own} continue
        if {$best eq "" || $arrival < [lindex $best 1]} { set best [list $net $arrival] }
    }
    if {$best eq ""} { error "eco: no leaf within reach for $name" }
    move_register $name $inst {*}$best
}

# CLOCK PINS AT THE FAR END OF A LONG LEAF (ECO_LEAF_SLEW). The tree builder can give a leaf
# registers far from its driver: on the clean build's top, leaf 19 of the register tree at
# (8.3, 175.2) also drove six edge input registers at x = 47.7, 40 um east and 3 um from leaf 20's
# driver, over a branch of about 1.5 kOhm, and their clock pins read 63 to 64 ps of slew at TT and
# FF alike on sign-off's extraction (against 60 ps at TT; 48 ps at most on every other pin). The
# slew is the wire's, so it reads the same at FF, where this session runs. Each register whose
# clock pin reads more than ECO_LEAF_SLEW moves to the leaf of the same tree whose driver lies
# nearest to it, within ECO_SKEW_RADIUS, and its own paths get the hold mend of a move.
set leaf_slew $::env(ECO_LEAF_SLEW)
set far {}
foreach inst [dict values $by_register] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [[$clk getNet] getSigType] ne "CLOCK"} continue
    set slew [get_property [get_pins "[get_full_name [sta_inst $inst]]/CLK"] slew_max]
    if {$slew > $leaf_slew} { lappend far [list $inst $slew] }
}
puts "eco: [llength $far] register clock pins over $leaf_slew ps of slew at FF"
set leaves [clock_leaves]
# The tree builder names each net that drives registers after its root: clknet_leaf_N_ROOT for a
# cluster's leaf, clknet_L_N__leaf_ROOT for a branch buffer of its H-tree that drives registers
# directly (the spine's tree of commit ecff846 has such nets). Any other net gives no root.
proc leaf_root {name} {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> root]} { return $root }
    if {[regexp {^clknet_[0-9]+_[0-9]+__leaf_(.+)$} $name -> root]} { return $root }
    return ""
}
foreach entry $far {
    lassign $entry inst slew
    set leaf [[$inst findITerm CLK] getNet]
    # Only a leaf of the same tree serves: the tree builder names each leaf net after its root,
    # so that a register never changes clock or clock gate.
    set root [leaf_root [$leaf getName]]
    if {$root eq ""} {
        error "eco: [$inst getName] hangs on [$leaf getName], which is no leaf of the tree builder"
    }
    lassign [$inst getLocation] rx ry
    set best ""
    foreach candidate $leaves {
        lassign $candidate net driver sink
        if {$net eq $leaf} continue
        if {[leaf_root [$net getName]] ne $root} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {hypot($dx - $rx, $dy - $ry)}]
        if {$distance > $skew_radius} continue
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $net [clock_arrival $sink] $distance] }
    }
    if {$best eq ""} { error "eco: no leaf driver within reach of [$inst getName] ([format %.1f $slew] ps)" }
    lassign $best target arrival distance
    puts [format "eco: %s clock slew %.1f ps, leaf driver %.1f um away" [$inst getName] $slew [ord::dbu_to_microns [expr {round($distance)}]]]
    move_register [$inst getName] $inst $target $arrival
}
puts "eco: $::eco_added delay cells added"
eco_close

# The new wires have no extraction here: sign-off's own run judges the result.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
