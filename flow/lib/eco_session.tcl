# The opening shared by the ECO sessions on a routed database: the database, the block's SDC with
# the tree built, and the sign-off command's extraction (ECO_SPEF_DIR) at the one corner that the
# session loads. ECO_CORNER names the corner the session expects. The block's SDC is read in
# functional mode; a session that sets ::eco_sdc reads that file alone in its place, without
# the flow's own constraints, as sign-off reads a mode.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::eco_sdc]} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::eco_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    load_design 6_final.odb 6_final.sdc
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(BLOCK_SDC)
}
if {$::env(CORNERS) ne $::eco_corner} { error "eco: this session loads the $::eco_corner corner alone" }
read_spef -corner $::eco_corner $::env(ECO_SPEF_DIR)/[dict get {slow SS.spef fast FF.spef} $::eco_corner]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
# The timing view's instance of a database instance
proc sta_inst {inst} {
    set found [sta::find_instance [$inst getName]]
    if {$found eq "NULL" || $found eq ""} { error "eco: no timing instance for [$inst getName]" }
    return $found
}
