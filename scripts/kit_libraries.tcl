# The flow's NLDM lists for the three flavours at one corner (SS or FF), taken from the platform's
# own templates, and the SRAMs' typical views, which serve both corners.
proc read_kit_libraries {corner srams} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set config [read [open $::env(FLOW_HOME)/platforms/asap7/config.mk]]
    regsub -all {\\\n} $config " " config
    set template_list [dict get {SS WC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T} $corner]
    if {![regexp -line "^export\\s+$template_list\\s*=\\s*(.*)$" $config -> templates] || [llength $templates] != 5} {
        error "platform config.mk has no list $template_list of five libraries"
    }
    # The kit's libraries give timing groups on output ports by the thousand (STA-1212).
    suppress_msg 1212
    foreach flavour {L R SL} {
        foreach template $templates {
            read_liberty [string map [list {$(LIB_DIR)} $library_dir PLACEHOLDER $flavour] $template]
        }
    }
    foreach sram $srams {
        read_liberty $library_dir/$sram.lib
    }
}
