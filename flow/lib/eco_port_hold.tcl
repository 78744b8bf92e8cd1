# HOLD FROM THE DATA INPUT PORTS AT FF, ON THE ROUTED STOCK TOP
# Run through ORFS 'run' with CORNERS = fast, after the clock round, on the sign-off command's
# extraction at FF and in the constraints that its FF run in functional mode wrote out
# (ECO_SDC, the run's effective.sdc).
#
# Every input port's delay counts from a reference register that at_mean_arrival picks near the
# clock's mean arrival, and the flow's sessions do not pick sign-off's, so a repair of the flow can
# read a data port's hold at FF as met where sign-off misses it. This session reads sign-off's own
# constraints for that reason. It reads their times, which sign-off writes in ns, in the kit's ps,
# so it drops the 8 ps hold uncertainty and its margin is that much smaller in sign-off's terms.
#
# Each endpoint whose worst hold path starts at a port of ECO_PORT_PATTERNS (glob patterns) and
# lies under ECO_HOLD_MARGIN gets delay cells (ECO_DELAY_CELL), one at a time, ahead of the last
# cell input on that path, so that only that port's branch into the endpoint is slowed and the
# other paths into the endpoint (the edge input's enable from edge_valid, which binds setup at SS)
# keep their delay. A path whose last cell before the endpoint is the port's own input buffer
# gets the cell at the endpoint. At most ECO_MOST cells go on one endpoint. Every other endpoint
# under the margin is listed and left. The new cells are legalized alone and routed by
# eco_route.tcl; the result is 6_1_fill.odb, from which 'do-6_report' writes the 6_final.odb that
# the hold mend at SS reads. This session sees FF alone: sign-off's own run judges setup at SS.
set ::eco_corner fast
set ::eco_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set margin $::env(ECO_HOLD_MARGIN)
set patterns $::env(ECO_PORT_PATTERNS)
set cell $::env(ECO_DELAY_CELL)
set most $::env(ECO_MOST)

proc worst_hold {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "eco: no hold path to [get_full_name $pin]" }
    return [lindex $paths 0]
}

proc from_port {start} {
    global patterns
    foreach pattern $patterns {
        if {[string match $pattern $start]} { return 1 }
    }
    return 0
}

# The input pin of the last cell on a path before its endpoint, or the endpoint itself when that
# cell is the port's input buffer or no cell lies between
proc mend_pin {path} {
    set end [get_property $path endpoint]
    set at $end
    set pins {}
    foreach point [get_property $path points] { lappend pins [get_property $point pin] }
    # The points run from the start to the endpoint: the last input pin before the endpoint
    for {set i [expr {[llength $pins] - 2}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_port]} break
        # The port's own input buffer drives every branch: a cell there would slow them all.
        if {[string match input* [get_full_name [get_cells -of_objects $pin]]]} break
        set at $pin
        break
    }
    return $at
}

set ::eco_added 0
proc insert_delay {at} {
    global cell
    set iterm [sta::sta_to_db_pin $at]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin [get_full_name $at]" }
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -load_pins [list $at] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_port_hold_$::eco_added -net_name eco_port_hold_net_$::eco_added
    incr ::eco_added
}

report_worst_slack -min -digits 1
set mend {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set slack [format %.1f [get_property $path slack]]
    if {[from_port $start]} {
        lappend mend $end
        puts "eco: $start to [get_full_name $end], hold $slack ps: mended"
    } else {
        puts "eco: $start to [get_full_name $end], hold $slack ps: not from a data input port, left"
    }
}
if {![llength $mend]} { puts "eco: no path from a data input port within $margin ps of hold, none to mend" }

# ECO_DRY_RUN = 1 names the pin that each endpoint's first cell would go ahead of, and changes nothing.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    foreach end $mend { puts "eco: dry run, [get_full_name $end] first at [get_full_name [mend_pin [worst_hold $end]]]" }
    exit
}

eco_open
foreach end $mend {
    set count 0
    while {1} {
        set path [worst_hold $end]
        set slack [get_property $path slack]
        if {$slack >= $margin} break
        set start [get_full_name [get_property $path startpoint]]
        if {![from_port $start]} {
            puts "eco: [get_full_name $end] now binds from $start at [format %.1f $slack] ps, left"
            break
        }
        if {$count == $most} { error "eco: [get_full_name $end] still at [format %.1f $slack] ps after $most delay cells" }
        set at [mend_pin $path]
        insert_delay $at
        incr count
        puts "eco: [get_full_name $end] after $count $cell at [get_full_name $at], hold [format %.1f [get_property [worst_hold $end] slack]] ps (new wires not yet extracted)"
    }
}
puts "eco: $::eco_added delay cells added"
eco_close

# The new wires have no extraction here: sign-off's own run judges the result.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
