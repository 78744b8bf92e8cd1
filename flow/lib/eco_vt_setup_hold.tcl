# SETUP MEND BY THRESHOLD SWAP, SECOND SESSION: THE FAST CORNER
# Run through ORFS 'run' with CORNERS = fast after eco_vt_setup.tcl. It applies the swaps of
# ECO_SWAP_FILE to the routed database, checks hold at FF on the sign-off command's extraction
# through every swapped cell's output, takes back each swap on a path whose hold slack falls under
# ECO_HOLD_FLOOR (ps), last first, and writes 6_1_fill.odb, from which 'do-6_report' and 'do-gds'
# write the final views and GDS. The swapped cells keep their footprint and pins, so no wire
# changes.
set ::eco_corner fast
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]
set floor $::env(ECO_HOLD_FLOOR)
report_worst_slack -min -digits 1
set swaps [eco_apply_swaps $::env(ECO_SWAP_FILE)]
set kept 0
set back 0
foreach swap [lreverse $swaps] {
    lassign $swap inst_name from to
    set worst [eco_worst_through $inst_name min]
    if {$worst ne "" && $worst < $floor} {
        replace_cell [sta_inst [$block findInst $inst_name]] $from
        puts "eco: $inst_name back to $from, hold through it at FF [format %.1f $worst] ps"
        incr back
    } else {
        puts "eco: $inst_name $to kept, hold through it at FF [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}] ps"
        incr kept
    }
}
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: $kept swaps kept, $back taken back for hold"
