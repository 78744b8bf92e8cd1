# Run through ORFS 'run', with CORNERS set to one corner: with several corners loaded, every
# view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
read_db $::env(ABSTRACT_ODB)

# The views leave out the clock port's driving cell, which write_timing_model would count into
# every arc. The block's SDC skips set_driving_cell when ABSTRACT_VIEW is set.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
