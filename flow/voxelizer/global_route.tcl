# Run through ORFS 'run' in place of the stock global route step. The chain ports' overflow over
# the north partitions cannot be removed, and the stock step stops on it in its incremental
# routes after repair, which take no -allow_congestion. This step routes once with the overflow
# allowed and leaves repair to the detailed-route parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(BLOCK_DIR)/route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 10 -verbose -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
catch {report_worst_slack -max -scene slow}
catch {report_worst_slack -min -scene fast}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
