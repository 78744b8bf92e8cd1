set corner $::env(FUNC_TIMING_CORNER)
set mode $::env(FUNC_TIMING_MODE)
set run $::env(FUNC_TIMING_RUN)
set label "$::env(FUNC_TIMING_LABEL) $corner $mode"
foreach file [list $run/6_final.v $run/6_final.spef $::env(FUNC_TIMING_NETS)] {
    if {![file readable $file]} {
        puts "FAIL func_eco timing $label: $file is missing"
        exit 1
    }
}

# LIBRARIES
# The updated kit at the corner, the SRAMs' typical views and the partition's kit-update view
suppress_msg 1212 1010
set kit $::env(KIT_DIR)/lib/NLDM
foreach flavour {R L SL} {
    set libraries [glob -nocomplain $kit/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_*]
    if {[llength $libraries] != 5} { error "func_eco: [llength $libraries] $flavour libraries at $corner under $kit" }
    foreach library $libraries { read_liberty $library }
}
foreach sram {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
read_liberty $::env(FUNC_TIMING_PARTITION)_[dict get {SS slow FF fast} $corner].lib

# NETLIST, CONSTRAINTS AND EXTRACTION
# The constraints measure their port references on the propagated tree, so the extraction is read
# before them and again after them, as in the project's flat timing.
read_verilog $run/6_final.v
link_design voxelizer
read_spef $run/6_final.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# FUNC_TIMING_SDC, where set, takes the mode's constraints' place (the check's own fault test)
set sdc $::env(PROJECT_ROOT)/constraints/voxelizer.$mode.sdc
if {[info exists ::env(FUNC_TIMING_SDC)] && $::env(FUNC_TIMING_SDC) ne ""} { set sdc $::env(FUNC_TIMING_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $run/6_final.spef

proc find_inst {name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [sta::find_instance $candidate]
        if {$inst ne "NULL" && $inst ne ""} { return $inst }
    }
    return ""
}

# PINS
# The new cells' pins, and the pins on every net that the ECO routed again, its own and any that
# the router moved. A clock leaf counts through the data pins and outputs of the registers that
# it clocks.
set new_pins {}
set cells 0
if {$::env(FUNC_TIMING_CELLS) ne ""} {
    set stream [open $::env(FUNC_TIMING_CELLS)]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        set name [lindex [split $line " "] 0]
        set inst [find_inst $name]
        if {$inst eq ""} { error "func_eco: no instance $name in $run/6_final.v" }
        incr cells
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] in {input output}} { lappend new_pins $pin }
        }
        $iterator finish
    }
    close $stream
}
set touched_pins {}
set nets 0
set stream [open $::env(FUNC_TIMING_NETS)]
foreach line [split [read $stream] "\n"] {
    lassign [split $line " "] kind name
    if {$kind ni {touched other}} continue
    set net [get_nets -quiet $name]
    if {![llength $net]} { set net [get_nets -quiet [string map {\\ {}} $name]] }
    if {![llength $net]} continue
    incr nets
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set inst [get_cells -of_objects $pin]
            foreach other [get_pins -quiet -of_objects $inst] {
                if {[get_property $other lib_pin_name] in {D SI QN Q}} { lappend touched_pins $other }
            }
        } elseif {[get_property $pin direction] in {input output}} {
            lappend touched_pins $pin
        }
    }
}
close $stream
puts "func_eco timing $label: $cells new cells, $nets rerouted nets"

# SLACKS
proc worst_through {pins delay} {
    set worst ""
    foreach pin [lsort -unique $pins] {
        foreach path [find_timing_paths -path_delay $delay -through $pin -group_path_count 1] {
            if {$path eq "NULL"} continue
            set slack [get_property $path slack]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    }
    return $worst
}
proc show {value} {
    return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}
set design_setup [worst_slack -max]
set design_hold [worst_slack -min]
set new_setup [worst_through $new_pins max]
set new_hold [worst_through $new_pins min]
set touched_setup [worst_through $touched_pins max]
set touched_hold [worst_through $touched_pins min]

# SLEW, CAPACITANCE AND FANOUT
# On every net of the new cells and every rerouted net
set faults 0
set checked [dict create]
foreach pin [concat $new_pins $touched_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [dict exists $checked [get_full_name $net]]} continue
    dict set checked [get_full_name $net] 1
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -net $net -violators
    set text [sta::redirect_string_end]
    if {[string match *VIOLATED* $text]} {
        incr faults
        puts $text
    }
}

puts [format "func_eco timing %s: new cells setup %s hold %s, rerouted nets setup %s hold %s, design setup %s hold %s, %d of %d nets over a slew, capacitance or fanout limit" \
          $label [show $new_setup] [show $new_hold] [show $touched_setup] [show $touched_hold] \
          [show $design_setup] [show $design_hold] $faults [dict size $checked]]
set stream [open $::env(FUNC_TIMING_OUT) w]
puts $stream [list $label $new_setup $new_hold $touched_setup $touched_hold $design_setup $design_hold $faults]
close $stream

# VERDICT
# The ECO's own paths and nets: every path through a new cell or a rerouted net meets setup and
# hold, and no such net is over a limit.
if {$::env(FUNC_TIMING_VERDICT) eq "1"} {
    set failed {}
    foreach {name value} [list "new cells' setup" $new_setup "new cells' hold" $new_hold \
                              "rerouted nets' setup" $touched_setup "rerouted nets' hold" $touched_hold] {
        if {$value ne "" && $value < 0} { lappend failed "$name [show $value] ps" }
    }
    if {$faults} { lappend failed "$faults nets over a limit" }
    if {[llength $failed]} {
        puts "FAIL func_eco timing $label: [join $failed {, }]"
        exit 1
    }
    puts "PASS func_eco timing $label"
}
