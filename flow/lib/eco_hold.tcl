# HOLD ECO ON THE ROUTED DATABASE
# Run through ORFS 'run' after the final report, which has written 6_final.odb and the
# final netlist. The flow's last hold repair ran after the tree on estimated wires, so hold
# misses that only the extracted layout shows are mended here, on the routed database, and the
# result replaces 6_1_fill.odb, from which 'do-6_report' and 'do-gds' write the final views.
#
# A round, as the sign-off command's closing notes give it: the extracted parasitics at each
# corner, fillers out, incremental global route, hold repair, legalization of the new cells
# only, the wires of every net whose pins changed destroyed, incremental global route closed,
# detailed route, fillers back. With nothing to mend, the database is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
# The make target loads the fast corner alone (CORNERS = fast), as sign-off times one corner a
# session. With both corners loaded, the port delays' reference arrival mixed them: on route 3
# the flow read the worst hold as -1.1 ps, and -15.7 ps with the fast corner alone, where
# sign-off read -13.9 ps. The functional mode's case analysis is applied as in sign-off.
load_design 6_final.odb 6_final.sdc

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The sign-off command's own extraction of this layout (its parasitics check, run on 6_final by
# the make target), one file a corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS.spef fast FF.spef} $corner]
}

# Faults in a router report: their count and the signal nets that they name
proc eco_route_faults {report} {
    if {![file exists $report]} { error "eco: no route report $report" }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set count [regexp -all {violation type:} $text]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
    return [dict create count $count nets $nets]
}

set margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min -digits 1
set violating [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                            -slack_max $margin]]
puts "eco: $violating endpoints within the margin"

if {$violating > 0} {
    set block [ord::get_db_block]

    # Pins of every signal net before the change, and every instance, so that only new cells move
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    # Instances are known by name, since the new cells reuse the removed fillers' ids
    remove_fillers
    set old_insts [dict create]
    foreach inst [$block getInsts] { dict set old_insts [$inst getName] [$inst getPlacementStatus] }

    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose

    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $old_insts [$inst getName]]
        }
    }
    check_placement -verbose

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: wires of $touched nets destroyed"
    global_route -end_incremental

    set_propagated_clock [all_clocks]
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
    # The router can stop on a pin without an access point on a net the ECO did not touch
    # (DRT-1231). Those nets' wires are destroyed too, and the route is run again. After three
    # such rounds every signal wire goes, and the router starts again from the guides.
    for {set attempt 1} {1} {incr attempt} {
        set route_log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
        if {![catch {tee -file $route_log [concat detailed_route $route_args]} message]} break
        set stream [open $route_log]
        set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $stream]]
        close $stream
        if {$attempt > 4 || ![llength $pins]} { error "eco: detailed route failed: $message" }
        if {$attempt == 4} {
            puts "eco: every signal wire destroyed, routing again from the guides"
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            continue
        }
        foreach {match inst_name pin_name} $pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { error "eco: no instance $inst_name in the database" }
            set net [[$inst findITerm $pin_name] getNet]
            puts "eco: no access point at $inst_name/$pin_name, net [$net getName] routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    # The route can end with faults on nets that the ECO did not touch: on route 4 it left 175
    # metal spacing faults between clock nets and the rails, unchanged over 64 iterations.
    # The closing notes' cure for DRT-1231 serves here too: the wires of every net that a fault
    # names are destroyed and routed again, up to three rounds, and a fault left after them
    # stops the ECO.
    for {set round 1} {1} {incr round} {
        set faults [eco_route_faults $::env(REPORTS_DIR)/eco_route_drc.rpt]
        puts "eco: detailed route left [dict get $faults count] faults"
        if {[dict get $faults count] == 0} break
        if {$round > 3} { error "eco: [dict get $faults count] route faults left after three rounds" }
        set nets [dict get $faults nets]
        if {![llength $nets]} { error "eco: route faults name no signal net" }
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "eco: no net $name in the database" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: round $round, wires of [llength $nets] faulty nets destroyed"
        set route_log $::env(LOG_DIR)/6_0_eco_reroute_$round.log
        tee -file $route_log [concat detailed_route $route_args]
    }
    if {![design_is_routed]} { error "eco: the design has unrouted nets after the hold ECO" }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
