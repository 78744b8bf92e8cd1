source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] eco_kit_common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# UPDATED KIT
# The kit's ban is read from the Liberty before the flow's own dont_use list is applied, so that
# the two stay apart.
set banned {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} { lappend banned [get_name $cell] }
}
set banned [lsort -unique $banned]
# ECO_STOCK_KIT = 1 runs the same round on the stock kit, which bans nothing: the stock
# partition's hold ECO takes its repair and delay cells (flow/flow.mk, HOLD ECO).
set stock_kit [expr {[info exists ::env(ECO_STOCK_KIT)] && $::env(ECO_STOCK_KIT) eq "1"}]
if {$stock_kit} {
    if {[llength $banned]} { error "eco: the stock round found [llength $banned] cells dont_use in the Liberty" }
    puts "eco: stock kit, no cell banned"
} elseif {![llength $banned]} {
    error "eco: the Liberty marks no cell dont_use, so it is not the updated kit"
} else {
    puts "eco: [llength $banned] cells banned by the Liberty of corners $::env(CORNERS)"
}
set_dont_use $::env(DONT_USE_CELLS)

# Both corners are loaded, as in the flow's own repair, and the block's SDC is read without the
# functional mode, so that the shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS.spef fast FF.spef typ TT.spef} $corner]
}
set_propagated_clock [all_clocks]

set setup_margin $::env(KIT_ECO_SETUP_MARGIN)
set hold_margin $::env(KIT_ECO_HOLD_MARGIN)
set delay_cell $::env(KIT_ECO_DELAY_CELL)
# The delay cells' names carry the round, so that the kit ECO after the stock round names anew.
set prefix [expr {$stock_kit ? "eco_stock_hold" : "eco_kit_hold"}]

# find_timing_paths gives a path for each clock group, so the least slack is taken
proc least_slack {paths} {
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
proc worst_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "eco: no $delay path at $corner" }
    return [least_slack $paths]
}
proc report_state {label} {
    set setup [worst_slack slow max]
    set hold [worst_slack fast min]
    puts [format "eco: %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance faults" \
              $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc endpoint_slack {pin delay} {
    set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
    if {![llength $paths]} { error "eco: no $delay path to [get_full_name $pin]" }
    return [least_slack $paths]
}

set frozen [frozen_state $block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
report_state [expr {$stock_kit ? "database on its extraction" : "stock database on the new RC"}]

# ROUTING SESSION
# The layer range is set as the flow's global route sets it, so that new wires stay on M2 to M6.
# New and changed nets are estimated from placement with the updated layer RC, while every other
# net keeps the extracted parasitics.
source $::env(FASTROUTE_TCL)
eco_open
est::set_parasitics_src placement

# BANNED INSTANCES
# Each goes to the allowed cell of the same function nearest in drive, and of the nearest
# flavour at that drive, so an SLVT flop becomes its LVT twin on the same footprint.
proc drive {size} {
    set value [string map {p .} [string trimright [string range $size 1 end] f]]
    if {[string index $value 0] eq "."} { set value 0$value }
    return $value
}
proc allowed {name} {
    global banned
    if {$name in $banned} { return 0 }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set flavour_distance {SL {SL 0 L 1 R 2} L {L 0 SL 1 R 1} R {R 0 L 1 SL 2}}
proc replacement {name} {
    global flavour_distance
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $name -> stem size flavour]} {
        error "eco: no drive and flavour in the name $name"
    }
    set function [cell_function $name]
    set ranked {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set candidate [$master getName]
            if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $candidate -> other other_size other_flavour]} continue
            if {$other ne $stem || ![allowed $candidate] || [cell_function $candidate] ne $function} continue
            set distance [expr {abs(log([drive $other_size]) - log([drive $size]))}]
            lappend ranked [list $distance [dict get $flavour_distance $flavour $other_flavour] $candidate]
        }
    }
    if {![llength $ranked]} { error "eco: no allowed cell has the function of $name" }
    return [lindex [lsort -real -index 0 [lsort -integer -index 1 $ranked]] 0 2]
}

set swaps {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned} continue
    lappend swaps [list $inst $name [replacement $name]]
}
foreach swap $swaps {
    lassign $swap inst from to
    replace_cell [sta::find_instance [$inst getName]] $to
    puts "eco: swapped [$inst getName] $from to $to"
}
puts "eco: [llength $swaps] banned instances swapped"
report_state "after the swaps"

# CLOCK LEAVES' DELAY BUFFERS
# KIT_CLOCK_REMOVALS, where set, names the fanout-one delay buffers ahead of the clock leaves that
# flow/lib/clock_window.py found late at FF with room at SS, on a flat measurement of this
# database on the new RC. Each buffer's load moves to the buffer's input net, and the buffer and
# its output net go; the route below wires the joined net again.
set removed 0
if {[info exists ::env(KIT_CLOCK_REMOVALS)] && $::env(KIT_CLOCK_REMOVALS) ne ""} {
    set handle [open $::env(KIT_CLOCK_REMOVALS)]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    foreach name $names {
        lassign [clock_buffer_nets $block $name eco] inst master input output upstream downstream
        set loads {}
        foreach iterm [$downstream getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        if {[llength [$downstream getBTerms]] || [llength $loads] != 1} {
            error "eco: $name does not drive one cell pin alone"
        }
        set load [lindex $loads 0]
        $load disconnect
        $load connect $upstream
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        puts "eco: removed $name ($master), [[$load getInst] getName] now on [$upstream getName]"
        incr removed
    }
}
puts "eco: $removed clock delay buffers removed"
if {$removed} { report_state "after the clock delay buffers" }

# KIT_CLOCK_MOVES, where set, names the fanout-one delay buffers at the end of a long clock wire
# above leaves still late at FF, from the same measurement (flow/lib/clock_window.py). Each is
# placed towards the midpoint of that wire and legalized to the nearest free site, and the route
# below wires its two nets again (move_to_wire_midpoint, flow/lib/clock_moves.tcl).
set moves {}
if {[info exists ::env(KIT_CLOCK_MOVES)] && $::env(KIT_CLOCK_MOVES) ne ""} {
    set handle [open $::env(KIT_CLOCK_MOVES)]
    set moves [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    foreach name $moves { move_to_wire_midpoint $block $name }
}
puts "eco: [llength $moves] clock delay buffers moved towards their input wires' midpoints"

# KIT_REACH_MOVE, where set, is a distance in um. The tree's reach buffers (clock_reach.tcl) stand
# at the centre of their group of far leaves, so the long wire from their branch buffer is still
# whole ahead of them. On the stock top of the build of 93a6746, sign-off's extraction read 55.4 ps
# of wire and 177.5 ps of slew at SS into clkreach_1, 139 um from its branch buffer, whose own
# delay rose to 52.3 ps on that slew; its leaves' registers were the die's latest (612.8 ps with
# the derate against the specification's 595). The edge input's leaves behind clkreach_0, 99 um
# out, sat up to 25.9 ps late at SS and 40.5 ps at FF on the published insertion. Each reach
# buffer more than KIT_REACH_MOVE um (Manhattan) from its driver moves towards the midpoint of
# that wire, as a delay buffer does above (move_to_wire_midpoint): both halves then take about a
# quarter of the whole wire's delay, and the buffer's input slew falls with it.
set reach_moves {}
if {[info exists ::env(KIT_REACH_MOVE)] && $::env(KIT_REACH_MOVE) ne ""} {
    set reach_limit [expr {$::env(KIT_REACH_MOVE) * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^clkreach_\d+_buffer$} $name] || $name in $moves} continue
        set upstream [lindex [clock_buffer_nets $block $name eco] 4]
        set driver [clock_buffer_driver $upstream $name eco]
        set dbox [$driver getBBox]
        set box [$inst getBBox]
        set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) + \
                            abs(([$dbox yMin] + [$dbox yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance <= $reach_limit} {
            puts [format "eco: reach buffer %s %.1f um from its driver %s, kept" $name \
                      [ord::dbu_to_microns $distance] [$driver getName]]
            continue
        }
        puts [format "eco: reach buffer %s %.1f um from its driver %s" $name [ord::dbu_to_microns $distance] [$driver getName]]
        move_to_wire_midpoint $block $name
        lappend reach_moves $name
    }
}
puts "eco: [llength $reach_moves] reach buffers moved towards their input wires' midpoints"

# REPAIR
# Slew and capacitance take the block's own margins (SLEW_MARGIN, CAP_MARGIN) where it sets
# them. Buffers are not removed, because the chain ports' buffers must stay, and neither gates
# nor pins are cloned or swapped, so that the logic stays as it was.
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5 -verbose
report_state "after repair"

# HOLD BY DELAY CELLS
# repair_timing leaves a chain input within the margin, where the port buffer drives the flop's
# SI alone. Each endpoint still within the margin gets delay cells ahead of its pin, at most two.
# A cell that takes the endpoint's setup below the margin is taken out again, and the endpoint
# is left to the sign-off run.
set added 0
set serial 0
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend ends [get_property $path endpoint]
}
foreach end $ends {
    if {[$end is_top_level_port]} {
        puts [format "eco: port %s left at hold %.1f ps" [get_full_name $end] [endpoint_slack $end min]]
        continue
    }
    set count 0
    while {$count < 2 && [endpoint_slack $end min] < $hold_margin} {
        set iterm [sta::sta_to_db_pin $end]
        if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no database pin [get_full_name $end]" }
        lassign [[$iterm getInst] getLocation] x y
        set name ${prefix}_$serial
        insert_buffer -load_pins [list $end] -buffer_cell $delay_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${prefix}_net_$serial
        incr serial
        set setup [endpoint_slack $end max]
        if {$setup < $setup_margin} {
            remove_buffers [get_cells $name]
            puts [format "eco: %s left at hold %.1f ps, a delay cell took setup to %.1f ps" [get_full_name $end] \
                      [endpoint_slack $end min] $setup]
            break
        }
        incr count
        incr added
        puts [format "eco: %s after %d %s, hold %.1f ps, setup %.1f ps" [get_full_name $end] $count $delay_cell \
                  [endpoint_slack $end min] $setup]
    }
}
puts "eco: $added delay cells added"
report_state "after the delay cells"

# RESIZED CELLS
# A cell that keeps its footprint and pin shapes (a flavour swap) keeps its wires and place. Any
# other resized cell is legalized with the new cells, and its nets are routed again.
proc same_footprint {from to} {
    set old [[ord::get_db] findMaster $from]
    set new [[ord::get_db] findMaster $to]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
    foreach mterm [$old getMTerms] {
        set twin [$new findMTerm [$mterm getName]]
        if {$twin eq "NULL"} { return 0 }
        foreach shapes [list [$mterm getMPins] [$twin getMPins]] target {old_boxes new_boxes} {
            set $target {}
            foreach mpin $shapes {
                foreach box [$mpin getGeometry] {
                    lappend $target [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[lsort $old_boxes] ne [lsort $new_boxes]} { return 0 }
    }
    return 1
}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    set from [dict get $masters $name]
    set to [[$inst getMaster] getName]
    if {$from eq $to} continue
    incr resized
    if {[same_footprint $from $to]} continue
    dict unset ::eco_old_insts $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr moved
}
puts "eco: $resized cells on a new master, $moved of them on a new footprint"

# NON-DEFAULT RULES
# The clock tree's root nets lose their non-default rule (double spacing) before the route. On
# the partition's routed database the router reported 175 spacing faults between those nets and
# the M1 and M2 rails, which rerouting them did not clear. Their wires keep the spacing that the
# flow routed them with.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr cleared
}
puts "eco: non-default rule taken off $cleared nets"

eco_close
foreach name [concat $moves $reach_moves] {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "eco: %s legalized at (%.2f, %.2f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
report_state "after the route (new wires estimated)"

# ANTENNAS AND FROZEN OUTLINE
eco_final_checks $frozen $block eco $::env(REPORTS_DIR)/eco_kit_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
