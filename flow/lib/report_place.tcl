# Run through ORFS 'run'. Reports a placed level at both corners, with ideal clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_design_area

# REGISTER PATHS
# A hardened block's view is left out: before its tree is built, its arcs carry the unbuffered
# clock net and say nothing about the top.
set own [get_cells -quiet -filter "ref_name != voxel_partition" [all_registers]]
report_checks -path_delay max -from $own -to $own -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -from $own -to $own -group_path_count 3 -digits 1
report_checks -path_delay max -from [all_inputs] -to $own -group_path_count 3 -digits 1
report_checks -path_delay max -from $own -to [all_outputs] -group_path_count 3 -digits 1

# ENDPOINTS BY UNIT
set counts [dict create]
foreach path [find_timing_paths -path_delay max -from $own -to $own -group_path_count 50000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    dict incr counts [lindex [split $pin ./] 0]
}
dict for {unit count} $counts { puts "violating register endpoints in $unit: $count" }
