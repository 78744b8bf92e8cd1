# PORT REGISTERS' CLOCK WINDOW: ONE MEASUREMENT
# A flat session (scripts/flat_session.tcl, one corner) on the sign-off command's extraction of the
# routed top and the partition. The flavour swaps chosen so far (CLOCK_WINDOW_SWAPS, lines of
# "instance master") are applied to the netlist first; a swap keeps the cell's footprint and pins,
# so the extracted wires stay valid. The session then measures the published insertion (the mean
# clk arrival over every register of the die, without derate, scripts/clock_reference.tcl) and
# writes, for each clock leaf that drives an edge or result port register, its port registers'
# offsets from the figure, to CLOCK_WINDOW_STATS:
#   leaf leaf_master parent parent_master parent_fanout port_registers min_offset max_offset parent_delay
# The parent is the cell that drives the leaf's input; its delay runs from its input to the leaf's. flow/lib/clock_window.py chooses from these.
source $::env(PROJECT_ROOT)/scripts/flat_session.tcl
source $::env(PROJECT_ROOT)/scripts/clock_reference.tcl

set swaps_file $::env(CLOCK_WINDOW_SWAPS)
set applied 0
if {[file exists $swaps_file]} {
    set handle [open $swaps_file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        lassign $line inst master
        set cell [get_cells -quiet $inst]
        if {![llength $cell]} { error "clock_window: no instance $inst" }
        replace_cell $cell $master
        incr applied
    }
    close $handle
}
puts "clock_window $corner: $applied flavour swaps applied"
# The swapped cells' pins take their loads from the SPEF again.
read_parasitics

set arrivals [plain_arrivals $sdc]
set figure [mean_of [dict values $arrivals]]
set offsets [port_offsets $arrivals $figure]

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net -filter "direction==output"] { return [$other instance] }
    error "clock_window: no driver on the net of [get_full_name $pin]"
}

set by_leaf [dict create]
foreach entry $offsets {
    lassign $entry register offset
    set leaf [get_full_name [driver_of [get_pins $register/CLK]]]
    dict lappend by_leaf $leaf $offset
}

# The parent's delay, from its input to the leaf's input, without the derate as the figure is
proc rise_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "clock_window: no arrival at [get_full_name $pin]" }
    return $value
}
unset_timing_derate

set out [open $::env(CLOCK_WINDOW_STATS) w]
puts $out [format "figure %.2f" $figure]
set outside 0
dict for {leaf values} $by_leaf {
    set cell [get_cells $leaf]
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set parent [driver_of $input]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]]
    set parent_input [lindex [get_pins -of_objects $parent -filter "direction==input"] 0]
    set parent_delay [expr {[rise_arrival $input] - [rise_arrival $parent_input]}]
    puts $out [format "%s %s %s %s %d %d %.2f %.2f %.2f" $leaf [get_property $cell ref_name] [get_full_name $parent] \
                   [get_property $parent ref_name] $fanout [llength $values] \
                   [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $parent_delay]
}
foreach entry $offsets { if {abs([lindex $entry 1]) > $port_window} { incr outside } }
close $out

# CLOCK_WINDOW_CHAINS, where set, gets each leaf's chain of fanout-one buffers above it, with the
# wire delay into each from its driver (from the driver's output to the buffer's input):
#   leaf buffer wire_delay buffer wire_delay ...
# nearest the leaf first, up to the first driver that drives more than one pin.
proc fanout_of {pin} {
    return [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
}
if {[info exists ::env(CLOCK_WINDOW_CHAINS)] && $::env(CLOCK_WINDOW_CHAINS) ne ""} {
    set out [open $::env(CLOCK_WINDOW_CHAINS) w]
    dict for {leaf values} $by_leaf {
        set line [list $leaf]
        set cell [get_cells $leaf]
        while {1} {
            set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
            set driver [driver_of $input]
            set output [lindex [get_pins -of_objects $driver -filter "direction==output"] 0]
            if {$cell ne [get_cells $leaf]} {
                lappend line [get_full_name $cell] [format %.2f [expr {[rise_arrival $input] - [rise_arrival $output]}]]
            }
            if {[fanout_of $input] != 1 || ![string match BUF* [get_property $driver ref_name]]} break
            set cell $driver
        }
        puts $out [join $line " "]
    }
    close $out
}
# CLOCK_WINDOW_BRANCHES, where set, gets for each leaf the nearest buffer above its own chain of
# fanout-one buffers that the balance delayed (a buffer whose input is driven by a fanout-one
# buffer named *_delay_*), and those delay buffers, each with its own delay from its input to the
# next one's input, nearest the branch buffer first; a leaf with no such buffer above it gets the
# first driver above its chain and no delay buffer:
#   leaf branch buffer delay buffer delay ...
# The balance after the tree delays a branch buffer that also drives registers itself by what
# those registers need, and every leaf below it takes that delay too.
if {[info exists ::env(CLOCK_WINDOW_BRANCHES)] && $::env(CLOCK_WINDOW_BRANCHES) ne ""} {
    set out [open $::env(CLOCK_WINDOW_BRANCHES) w]
    dict for {leaf values} $by_leaf {
        set cell [get_cells $leaf]
        while {1} {
            set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
            set driver [driver_of $input]
            if {[fanout_of $input] != 1 || ![string match BUF* [get_property $driver ref_name]]} break
            set cell $driver
        }
        set line [list $leaf [get_full_name $driver]]
        # Up the tree to the first buffer, itself no delay buffer, whose input comes from one
        set branch ""
        set cell $driver
        while {[string match BUF* [get_property $cell ref_name]]} {
            set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
            # The trunk's first buffer is driven by the clock port, which is no cell.
            if {[catch {driver_of $input} driver]} break
            if {[fanout_of $input] == 1 && [string match BUF* [get_property $driver ref_name]] && \
                [string match *_delay_* [get_full_name $driver]] && ![string match *_delay_* [get_full_name $cell]]} {
                set branch $cell
                set line [list $leaf [get_full_name $branch]]
                break
            }
            set cell $driver
        }
        if {$branch ne ""} {
            set cell $branch
            while {1} {
                set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
                set driver [driver_of $input]
                if {[fanout_of $input] != 1 || ![string match BUF* [get_property $driver ref_name]] || \
                    ![string match *_delay_* [get_full_name $driver]]} break
                set driver_input [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]
                lappend line [get_full_name $driver] [format %.2f [expr {[rise_arrival $input] - [rise_arrival $driver_input]}]]
                set cell $driver
            }
        }
        puts $out [join $line " "]
    }
    close $out
}
puts [format "clock_window %s: figure %.1f ps, %d port registers on %d leaves, %.1f to %.1f ps, %d outside %.0f ps" \
          $corner $figure [llength $offsets] [dict size $by_leaf] [lindex $offsets end 1] [lindex $offsets 0 1] \
          $outside $port_window]
