# Shared by the threshold-swap ECO sessions (eco_vt_apply.tcl, eco_vt_setup_hold.tcl), after
# eco_session.tcl: a swap file's lines are "instance from to".

# Applies every swap of the file to the timing view and returns the swaps
proc eco_apply_swaps {file} {
    set stream [open $file]
    set swaps [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
    close $stream
    foreach swap $swaps {
        lassign $swap inst_name from to
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
        if {[[$inst getMaster] getName] ne $from} { error "eco: $inst_name is [[$inst getMaster] getName], not $from" }
        replace_cell [sta_inst $inst] $to
    }
    return $swaps
}

# The least slack of the paths through an instance's outputs (delay max or min), or "" if none
proc eco_worst_through {inst_name delay} {
    set worst ""
    foreach pin [get_pins -of_objects [sta_inst [$::block findInst $inst_name]] -filter "direction == output"] {
        set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
