# The clock insertion figure that the block publishes at each corner: the mean arrival of clk
# over every register of the die, measured flat and without the OCV derate, since a neighbour
# balances its own tree to a plain figure. Clock gates and SRAM clock pins are no registers here.
# The edge and result port registers must each sit within 15 ps of it.
set port_window 15.0

proc clk_register_pins {} {
    set pins {}
    foreach edge {rise fall} {
        foreach pin [all_registers -clock_pins -${edge}_clock clk] {
            if {[get_property [$pin instance] is_memory]} continue
            lappend pins [list $pin $edge]
        }
    }
    return $pins
}

# Arrivals without the derate, restored afterwards: {pin name} -> ps after the active edge
proc plain_arrivals {sdc} {
    unset_timing_derate
    set clock [sta::find_clock clk]
    set arrivals [dict create]
    foreach entry [clk_register_pins] {
        lassign $entry pin edge
        set arrival [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
        if {abs($arrival) > 1e6} { error "clk does not reach [get_full_name $pin]" }
        dict set arrivals [get_full_name $pin] $arrival
    }
    # The SDC's derates come back with the SDC itself, and its loads want the SPEF read again.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_parasitics
    return $arrivals
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The registers that take the edge and result streams' inputs or drive their outputs, found as
# the ends of the timed paths through those ports
proc port_register_pins {} {
    set inputs [get_ports {edge_valid edge_data[*] result_ready}]
    set outputs [get_ports {edge_ready result_valid result_data[*] result_last result_tag[*]}]
    set count [expr {4 * ([llength $inputs] + [llength $outputs])}]
    set flops [dict create]
    foreach inst [all_registers -cells -edge_triggered] { dict set flops [get_full_name $inst] 1 }
    set registers {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [[get_property $path endpoint] instance]]
        if {[dict exists $flops $name]} { lappend registers $name }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [[get_property $path startpoint] instance]]
        if {[dict exists $flops $name]} { lappend registers $name }
    }
    return [lsort -unique $registers]
}

# Each port register's offset from the figure: {register offset}, latest first
proc port_offsets {arrivals figure} {
    set offsets {}
    foreach register [port_register_pins] {
        # Every flop of the kit has its clock pin on CLK: the pin is looked up by name first, and
        # the whole table is searched only for a register without it.
        if {[dict exists $arrivals $register/CLK]} {
            lappend offsets [list $register [expr {[dict get $arrivals $register/CLK] - $figure}]]
            continue
        }
        set found 0
        dict for {pin arrival} $arrivals {
            if {[string first $register/ $pin] == 0} {
                lappend offsets [list $register [expr {$arrival - $figure}]]
                set found 1
            }
        }
        if {!$found} { error "port register $register has no clk arrival" }
    }
    if {![llength $offsets]} { error "no port register found" }
    return [lsort -real -decreasing -index 1 $offsets]
}
