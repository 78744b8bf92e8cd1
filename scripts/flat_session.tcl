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
source [file dirname [info script]]/kit_libraries.tcl
read_kit_libraries $corner {fakeram_256x64 fakeram_256x128 fakeram7_256x256 fakeram7_64x256 fakeram7_256x32}

# NETLIST AND PARASITICS
foreach netlist $netlists { read_verilog $netlist }
link_design $design

# Each copy of the partition takes the same block SPEF under its own instance.
# Under the top's straps the copies differ by orientation, and FLAT_BLOCK_SPEFS names each
# copy's SPEF in place of the one block SPEF.
set block_spefs [dict create]
foreach instance $block_instances { dict set block_spefs $instance $block_spef }
if {[info exists ::env(FLAT_BLOCK_SPEFS)] && $::env(FLAT_BLOCK_SPEFS) ne ""} {
    foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
        if {$instance ni $block_instances} { error "FLAT_BLOCK_SPEFS names $instance, which is no block instance" }
        if {![file readable $file]} {
            puts "FAIL flat $corner: $file is missing"
            exit 1
        }
        dict set block_spefs $instance $file
    }
}
proc read_parasitics {} {
    read_spef $::top_spef
    dict for {instance file} $::block_spefs { read_spef -path $instance $file }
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
