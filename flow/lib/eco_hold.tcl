# HOLD ECO ON THE ROUTED DATABASE
# Run through ORFS 'run' after the final report, which has written 6_final.odb and the
# final netlist. The flow's last hold repair ran after the tree on estimated wires, so hold
# misses that only the extracted layout shows are mended here, on the routed database, and the
# result replaces 6_1_fill.odb, from which 'do-6_report' and 'do-gds' write the final views.
#
# A round, as the sign-off command's closing notes give it: the extracted parasitics at each
# corner, fillers out, incremental global route, hold repair, legalization of the new cells
# only, the wires of every net whose pins changed destroyed, incremental global route closed,
# detailed route, fillers back. With nothing to mend, the database is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
# The make target loads the fast corner alone (CORNERS = fast), as sign-off times one corner a
# session. With both corners loaded, the port delays' reference arrival mixed them: on route 3
# the flow read the worst hold as -1.1 ps, and -15.7 ps with the fast corner alone, where
# sign-off read -13.9 ps. The functional mode's case analysis is applied as in sign-off.
load_design 6_final.odb 6_final.sdc

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The sign-off command's own extraction of this layout (its parasitics check, run on 6_final by
# the make target), one file a corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS.spef fast FF.spef} $corner]
}

set margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min -digits 1
set violating [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                            -slack_max $margin]]
puts "eco: $violating endpoints within the margin"

if {$violating > 0} {
    source [file join [file dirname [info script]] eco_route.tcl]
    eco_open
    repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose
    eco_close
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
