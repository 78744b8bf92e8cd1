# HOLD AT SS ON THE ROUTED TOP, AFTER THE LAST CLOCK CHANGE
# Run through ORFS 'run' with CORNERS = slow, once for each sign-off mode, after the port hold
# mend (eco_port_hold.tcl), on the sign-off command's extraction at SS and in the constraints that
# its SS run of that mode wrote out (ECO_SDC, the run's effective.sdc).
#
# The last repair that sees hold at SS is the clock round's (eco_kit.tcl, both corners loaded, on
# the block's own SDC). After it, the round's flavour steps move leaves, its setup mend swaps
# cells checked for hold at FF alone, and the port hold mend sees FF alone. Sign-off checks hold
# at SS as well, in both modes; this session does so for every endpoint before sign-off runs.
#
# Each endpoint whose hold slack at SS lies under ECO_HOLD_MARGIN (ps) gets delay cells
# (ECO_DELAY_CELL), one at a time, ahead of the last cell input on its worst hold path, so that
# only that branch into the endpoint is slowed. Where no cell lies between the launching register
# and the endpoint, or the last cell is the first after an input port, the cell goes at the
# endpoint. A cell that takes the worst setup path through it under ECO_SETUP_MARGIN at SS is
# taken out again and the endpoint is listed as left with its slack, as is one still under the
# margin after ECO_MOST cells. Setup binds at SS, so one corner judges both checks. The new cells'
# names begin with ECO_CELL_PREFIX. They are legalized alone and routed by eco_route.tcl, and the
# result is 6_1_fill.odb, from which 'do-6_report' writes 6_final.odb. The new wires have no
# extraction here, and a net that a cell taken out again leaves is timed without its extraction
# for the rest of the session, so sign-off's own run judges the result.
set ::eco_corner slow
set ::eco_sdc $::env(ECO_SDC)
# Sign-off writes its effective constraints with times in ns, and the session's command units
# are the kit's ps: without the wrap, read_sdc would take the 8 ps hold uncertainty, the period
# and every port delay a thousand times too small.
rename read_sdc eco_read_sdc_in_session_units
proc read_sdc {args} {
    set_cmd_units -time ns
    set status [catch { uplevel 1 [list eco_read_sdc_in_session_units {*}$args] } message]
    set_cmd_units -time ps
    if {$status} { error $message }
}
# The session reads the Liberty that sign-off's run of this mode at SS read, as its sta.tcl beside
# the constraints lists it. Sign-off's copies of the kit's sequential views drop the clock gates'
# 'when' on the clock arc; with the kit's own views an ICG whose SE is held at 1, as in shift mode,
# passes no rising edge, and every register behind it reads as unconstrained.
set sta_script [file join [file dirname $::eco_sdc] sta.tcl]
if {![file exists $sta_script]} { error "eco: sign-off wrote no $sta_script beside the constraints" }
set handle [open $sta_script]
set libs_line ""
foreach line [split [read $handle] "\n"] {
    if {[string match {set ::so::libs *} $line]} { set libs_line $line; break }
}
close $handle
if {$libs_line eq ""} { error "eco: $sta_script sets no ::so::libs" }
set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
$reader eval $libs_line
set signoff_libs [$reader eval { set ::so::libs }]
interp delete $reader
if {![llength $signoff_libs]} { error "eco: $sta_script lists no Liberty" }
foreach lib $signoff_libs {
    if {![file exists $lib]} { error "eco: sign-off's Liberty $lib is missing" }
}
set ::env(SLOW_LIB_FILES) $signoff_libs
puts "eco: [llength $signoff_libs] Liberty files as sign-off's run read them ($sta_script)"
source [file join [file dirname [info script]] eco_session.tcl]
foreach clock [all_clocks] {
    if {[get_property $clock period] < 100} {
        error "eco: clock [get_name $clock] has a period of [get_property $clock period] ps: the constraints' units were misread"
    }
}
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_swaps.tcl]

set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set cell $::env(ECO_DELAY_CELL)
set most $::env(ECO_MOST)
set prefix $::env(ECO_CELL_PREFIX)
set label [file tail [file dirname [file dirname $::eco_sdc]]]

# The worst hold path into a pin, over every path group
proc worst_hold {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "eco: no hold path to [get_full_name $pin]" }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# The input pin of the last cell on a path before its endpoint; the endpoint itself when no cell
# lies between the launching register and the endpoint, or when that cell is the first after an
# input port, which may drive every branch of its port
proc mend_pin {path} {
    set end [get_property $path endpoint]
    set pins {}
    foreach point [get_property $path points] { lappend pins [get_property $point pin] }
    set start_cell ""
    set first [lindex $pins 0]
    set from_port [get_property $first is_port]
    if {!$from_port} { set start_cell [get_full_name [get_cells -of_objects $first]] }
    # The points run from the start to the endpoint; index 0 is the startpoint itself
    for {set i [expr {[llength $pins] - 2}]} {$i >= 1} {incr i -1} {
        set pin [lindex $pins $i]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {$owner eq $start_cell || ($from_port && $i == 1)} { return $end }
        return $pin
    }
    return $end
}

# insert_buffer makes the names unique by a suffix of its own and returns the new instance.
proc insert_delay {at} {
    global cell prefix
    set iterm [sta::sta_to_db_pin $at]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin [get_full_name $at]" }
    lassign [[$iterm getInst] getLocation] x y
    set inst [insert_buffer -load_pins [list $at] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_ -net_name ${prefix}_net_]
    set name [get_full_name $inst]
    if {[$::block findInst $name] eq "NULL"} { error "eco: no instance $name after the insertion" }
    return $name
}

# Takes a delay cell out again: its load goes back to the cell's input net
proc remove_delay {name} {
    set inst [$::block findInst $name]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set upstream [$input getNet]
    set downstream [$output getNet]
    set loads [lsearch -all -inline -not -exact [$downstream getITerms] $output]
    if {[llength $loads] != 1 || [llength [$downstream getBTerms]]} { error "eco: $name drives more than its one load" }
    set load [lindex $loads 0]
    $load disconnect
    $input disconnect
    $output disconnect
    $load connect $upstream
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
}

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set mend {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        puts "eco: $label [get_full_name $end], hold [format %.1f [get_property $path slack]] ps at SS: an output port, left"
        continue
    }
    if {$end ni $mend} { lappend mend $end }
}
puts "eco: $label [llength $mend] endpoints under $margin ps of hold at SS"

# ECO_DRY_RUN = 1 names the pin that each endpoint's first cell would go ahead of, and changes nothing.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    foreach end $mend {
        set path [worst_hold $end]
        puts "eco: dry run, [get_full_name $end] from [get_full_name [get_property $path startpoint]],\
              hold [format %.1f [get_property $path slack]] ps, first at [get_full_name [mend_pin $path]]"
    }
    exit
}

if {[llength $mend]} { eco_open }
set added 0
set left 0
foreach end $mend {
    set count 0
    while {1} {
        set path [worst_hold $end]
        set slack [get_property $path slack]
        if {$slack >= $margin} break
        set start [get_full_name [get_property $path startpoint]]
        if {$count == $most} {
            puts "eco: $label [get_full_name $end] from $start still at [format %.1f $slack] ps after $most cells, left"
            incr left
            break
        }
        set at [mend_pin $path]
        set name [insert_delay $at]
        set setup [eco_worst_through $name max]
        if {$setup ne "" && $setup < $setup_margin} {
            remove_delay $name
            puts "eco: $label [get_full_name $end] from $start at [format %.1f $slack] ps, left: a cell at\
                  [get_full_name $at] took setup through it to [format %.1f $setup] ps"
            incr left
            break
        }
        incr count
        incr added
        puts "eco: $label [get_full_name $end] from $start, $name at [get_full_name $at]: hold\
              [format %.1f $slack] to [format %.1f [get_property [worst_hold $end] slack]] ps, setup through it\
              [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] ps (new wires not yet extracted)"
    }
}
puts "eco: $label $added delay cells added, $left endpoints left"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
# With no cell kept the database on disk is the result, and the fillers that eco_open took out
# of the session's copy need no route.
if {$added} {
    eco_close
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
    file copy -force $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
    puts "eco: $label no cell kept, 6_final.odb copied unchanged"
}
puts "eco: done"
