# ECO ROUTING ON THE ROUTED DATABASE
# The opening and the close of an ECO round that adds or resizes cells, as the sign-off command's
# closing notes give it: fillers out, incremental global route, the edits, legalization of the
# new cells only, the wires of every net whose pins changed destroyed, incremental global route
# closed, detailed route with reroutes of the faulty nets, fillers back. Shared by the hold ECO
# with repair buffers (eco_hold.tcl) and the delay cells at the reset ports (eco_port_hold.tcl).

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

# Before the edits: every signal net's pins and every instance, so that only new cells move
proc eco_open {} {
    global eco_pins_before eco_old_insts
    set block [ord::get_db_block]
    set eco_pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set eco_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    # Instances are known by name, since the new cells reuse the removed fillers' ids
    remove_fillers
    set eco_old_insts [dict create]
    foreach inst [$block getInsts] { dict set eco_old_insts [$inst getName] [$inst getPlacementStatus] }

    global_route -start_incremental
}

# After the edits: legalize, reroute, refill
proc eco_close {} {
    global eco_pins_before eco_old_insts
    set block [ord::get_db_block]

    foreach inst [$block getInsts] {
        if {[dict exists $eco_old_insts [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $eco_old_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $eco_old_insts [$inst getName]]
        }
    }
    check_placement -verbose

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        set name [$net getName]
        if {[dict exists $eco_pins_before $name] && [dict get $eco_pins_before $name] eq $pins} continue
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
