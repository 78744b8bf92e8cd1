source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(HANDOFF_ODB)

# Taps, fill and other cells without signal pins stay out of the netlist, as in the flow's own.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)

if {[env_var_exists_and_non_empty HANDOFF_LEF]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
