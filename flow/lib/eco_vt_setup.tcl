# SETUP MEND BY THRESHOLD SWAP, FIRST SESSION: THE SLOW CORNER
# Run through ORFS 'run' with CORNERS = slow on a routed database, with the sign-off command's
# extraction of its wires (ECO_SPEF_DIR). Every endpoint whose setup slack at SS lies under
# ECO_SETUP_MARGIN (ps) has the logic cells of its worst path swapped to a faster flavour of the
# same footprint and pins (RVT to LVT, LVT to SLVT), the slowest cell first, one at a time and
# only while the swap raises the endpoint's slack, until the margin is reached. Flops, clock
# cells and the kit's banned cells are left. The swaps go to ECO_SWAP_FILE as lines of
# "instance from to"; eco_vt_setup_hold.tcl checks them for hold at FF and writes the database.
# A swap keeps every wire, so the extraction stays valid for the result.
set ::eco_corner slow
source [file join [file dirname [info script]] eco_session.tcl]

set margin $::env(ECO_SETUP_MARGIN)
set most 6
set db [ord::get_db]
set banned {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} { lappend banned [get_name $cell] }
}

proc endpoint_setup {pin} {
    set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "eco: no setup path to [get_full_name $pin]" }
    return [get_property [lindex $paths 0] slack]
}

# The faster twin of a cell: the same name with the next faster flavour, the same size and pins
proc faster_twin {master} {
    global db banned
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> stem flavour]} { return "" }
    set twin [$db findMaster ${stem}_ASAP7_75t_[dict get {R L L SL} $flavour]]
    if {$twin eq "NULL" || [$twin getName] in $banned} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} { return "" }
    }
    return $twin
}

report_worst_slack -max -digits 1
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $path endpoint]
}
puts "eco: [llength $ends] endpoints under [format %.1f $margin] ps of setup at SS"

set swaps {}
foreach end $ends {
    set before [endpoint_setup $end]
    if {$before >= $margin} continue
    set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0]
    # The path's cells with their delays, slowest first
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} { set previous $arrival; continue }
        set inst [$pin instance]
        if {![$pin is_driver] || $previous eq ""} { set previous $arrival; continue }
        set db_inst [$::block findInst [get_full_name $inst]]
        if {$db_inst eq "NULL"} { set previous $arrival; continue }
        set master [$db_inst getMaster]
        # The kit's flops, latches and clock gates by name: DFF*, SDF*, DHL*, DLL*, ICG*, ASYNC*
        if {![$master isBlock] && ![regexp {^(S?DF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
            lappend cells [list [expr {$arrival - $previous}] $db_inst]
        }
        set previous $arrival
    }
    set now $before
    set count 0
    foreach entry [lsort -real -decreasing -index 0 $cells] {
        if {$now >= $margin || $count == $most} break
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set twin [faster_twin $master]
        if {$twin eq ""} continue
        replace_cell [sta_inst $inst] [$twin getName]
        set after [endpoint_setup $end]
        if {$after <= $now} {
            replace_cell [sta_inst $inst] [$master getName]
            continue
        }
        lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
        set now $after
        incr count
    }
    puts [format "eco: %s setup %.1f ps to %.1f ps after %d swaps" [get_full_name $end] $before $now $count]
}
report_worst_slack -max -digits 1

set stream [open $::env(ECO_SWAP_FILE) w]
foreach swap $swaps { puts $stream $swap }
close $stream
puts "eco: [llength $swaps] swaps for setup written to $::env(ECO_SWAP_FILE)"
