# HOLD ECO BY THRESHOLD SWAP, SECOND SESSION: THE SLOW CORNER
# Run through ORFS 'run' with CORNERS = slow after eco_vt_hold.tcl. It applies the swaps of
# ECO_SWAP_FILE to the routed database, checks setup at SS on the sign-off command's extraction
# through every swapped cell's output, takes back each swap on a path that misses, and writes
# 6_1_fill.odb, from which 'do-6_report' and 'do-gds' write the final views and GDS. The
# swapped cells keep their footprint and pins, so no wire changes.
set ::eco_corner slow
source [file join [file dirname [info script]] eco_session.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]
report_worst_slack -max -digits 1
set failed 0
set swaps [eco_apply_swaps $::env(ECO_SWAP_FILE)]
# A swap on a path that misses setup at SS is taken back, last first
set kept {}
foreach swap [lreverse $swaps] {
    lassign $swap inst_name from to
    set worst [eco_worst_through $inst_name max]
    if {$worst ne "" && $worst < 0} {
        replace_cell [sta_inst [$block findInst $inst_name]] $from
        puts "eco: $inst_name back to $from, setup through it at SS [format %.1f $worst] ps"
        incr failed
    } else {
        puts "eco: $inst_name $to kept, setup through it at SS [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}] ps"
        lappend kept $swap
    }
}
report_worst_slack -max -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: [llength $kept] of [llength $swaps] swaps kept, $failed taken back for setup"
