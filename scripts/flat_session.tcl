# INPUTS
set corner $::env(FLAT_CORNER)
set design $::env(FLAT_DESIGN)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set block_instances $::env(FLAT_BLOCK_INSTANCES)
set sdc $::env(FLAT_SDC)

if {$corner ni {SS FF}} { error "FLAT_CORNER is '$corner', not SS or FF" }
set inputs [concat $netlists [list $top_spef $sdc]]
if {[llength $block_instances]} { lappend inputs $block_spef }
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL flat $corner: $file is missing"
        exit 1
    }
}

# LIBRARIES
# The flow's NLDM lists for the three flavours, taken from the platform's own templates, and the
# SRAMs' typical views, which serve both corners.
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
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $library_dir/$sram.lib
}

# NETLIST AND PARASITICS
foreach netlist $netlists { read_verilog $netlist }
link_design $design

# Each copy of the partition takes the same block SPEF under its own instance.
proc read_parasitics {} {
    read_spef $::top_spef
    foreach instance $::block_instances { read_spef -path $instance $::block_spef }
}
read_parasitics

# CONSTRAINTS
# The SDC measures its port references on the propagated tree, so it is read after the parasitics.
# Its loads come after the first SPEF and are timed wrongly until the SPEF is read again.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# Every driver with a load must carry parasitics. Drivers without one (unused inputs, the outputs of
# dummy clock loads) have no net in the SPEF and are passed over.
proc has_load {pin} {
    set connected [$pin connected_pin_iterator]
    set found 0
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { set found 1 }
    }
    $connected finish
    return $found
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set bare 0
set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
    if {$line eq ""} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        puts "FAIL flat $corner: annotation report line not understood: $line"
        exit 1
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        puts "FAIL flat $corner: annotation report names $name, which is no pin"
        exit 1
    }
    if {$section eq "unannotated" && ![has_load $pin]} {
        incr bare
    } else {
        lappend missing "$name ($section)"
    }
}
if {$section eq ""} {
    puts "FAIL flat $corner: annotation report not understood"
    exit 1
}
puts "parasitics: [llength $missing] loaded drivers without, $bare unloaded drivers passed over"
if {[llength $missing]} {
    foreach item [lrange $missing 0 19] { puts "    $item" }
    puts "FAIL flat $corner: nets without parasitics"
    exit 1
}
