# HOLD ECO BY THRESHOLD SWAP, FIRST SESSION: THE FAST CORNER
# Run through ORFS 'run' with CORNERS = fast on the routed partition. The hold ECO with new
# buffers (eco_hold.tcl) routed with 175 spacing faults between clock nets and the rails that
# three rounds of rerouting those nets did not change, so the misses here are mended without
# new cells or wires: cells on a failing hold path take a slower threshold flavor of the same
# cell (SLVT to LVT to RVT), which keeps footprint and pins, so only the GDS changes.
#
# Each endpoint within ECO_HOLD_MARGIN (ps) of a hold miss at FF, on the sign-off command's own
# extraction (ECO_SPEF_DIR), is taken in turn: its path's cells from the endpoint back to the
# startpoint, the launching register included, are swapped one at a time until the endpoint
# meets the margin. The swaps go to ECO_SWAP_FILE; the second session (eco_vt_apply.tcl) checks
# setup at SS through each of them and writes the database.
set ::eco_corner fast
source [file join [file dirname [info script]] eco_session.tcl]
# The flow's time unit is the ps
set margin $::env(ECO_HOLD_MARGIN)
set db [ord::get_db]

# The next slower flavor of a master, or "" at RVT
proc slower {master_name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master_name]} {
            return [string range $master_name 0 end-[string length $from]]$to
        }
    }
    return ""
}
proc end_slack {pin} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    return [get_property [lindex $ends 0] slack]
}

report_worst_slack -min -digits 1
set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
puts "eco: [llength $ends] hold endpoints within $margin ps at FF"
# Every path is read before the first swap, since a swap invalidates the paths found
set targets {}
foreach end $ends {
    set points [get_property $end points]
    set end_pin [get_property [lindex $points end] pin]
    # Instances on the path from the endpoint back, the endpoint's own cell first, ports left out
    set insts {}
    foreach point [lreverse $points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ni $insts} { lappend insts $inst }
    }
    lappend targets [list $end_pin $insts]
}
set swaps {}
foreach target $targets {
    lassign $target end_pin insts
    set slack [end_slack $end_pin]
    puts "eco: [get_full_name $end_pin] at [format %.1f $slack] ps"
    # A swap that does not improve the endpoint is taken back; an endpoint left short of the
    # margin is listed, and the sign-off run that follows judges it.
    foreach inst $insts {
        set inst_name [$inst getName]
        while {$slack < $margin} {
            set from [[$inst getMaster] getName]
            set to [slower $from]
            if {$to eq "" || [$db findMaster $to] eq "NULL"} break
            replace_cell [sta_inst $inst] $to
            set new_slack [end_slack $end_pin]
            if {$new_slack <= $slack + 0.1} {
                replace_cell [sta_inst $inst] $from
                puts "eco:   $inst_name $from to $to gains nothing ([format %.1f $new_slack] ps), taken back"
                break
            }
            set slack $new_slack
            puts "eco:   $inst_name $from to $to, slack [format %.1f $slack] ps"
            lappend swaps [list $inst_name $from $to]
        }
    }
    if {$slack < $margin} { puts "eco: unmet [get_full_name $end_pin] at [format %.1f $slack] ps, no swap left" }
}
report_worst_slack -min -digits 1
set stream [open $::env(ECO_SWAP_FILE) w]
foreach swap $swaps { puts $stream $swap }
close $stream
puts "eco: [llength $swaps] swaps written to $::env(ECO_SWAP_FILE)"
