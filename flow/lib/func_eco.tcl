source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] eco_kit_common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] func_eco_common.tcl]
source $::env(FUNC_ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(FUNC_ECO_WORK)

# Both corners on the kit-update top's own extraction. The nets of the new cells are estimated
# from placement once those cells have places (estimate_new_nets). The estimator is set up by
# one estimate of every net ahead of the extraction, since a net alone crashes it otherwise.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
est::set_parasitics_src placement
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(FUNC_ECO_SPEF) }

set frozen [frozen_state $block]
set wires_before [wire_signatures $block]

# ROUTING SESSION
# As in flow/lib/eco_route.tcl, but the fillers stay: only those under the new cells go below.
source $::env(FASTROUTE_TCL)
set eco_pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set eco_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set eco_old_insts [dict create]
foreach inst [$block getInsts] { dict set eco_old_insts [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# DATABASE REGISTERS
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential $master]} { dict set registers [base_name [$inst getName]] $inst }
}

# PATCH
# New registers take the patched netlist's names and the scan twin of its flop. A register that
# the database has keeps its instance, and its D pin moves to the new cone.
set serial 0
proc new_net {} {
    global block serial
    while {[$block findNet func_eco_net_$serial] ne "NULL"} { incr serial }
    return [odb::dbNet_create $block func_eco_net_$serial]
}
set added {}
set created_registers [dict create]
foreach entry $patch_registers {
    lassign $entry name base master d_net
    if {[dict exists $registers $base]} {
        puts "func_eco: register $base kept as [[dict get $registers $base] getName]"
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
        error "func_eco: register $name is a $master, which has no scan twin here"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    dict set ::new_cells [$inst getName] 1
    [$inst findITerm QN] connect [new_net]
    dict set registers $base $inst
    dict set created_registers $base $inst
    lappend added $inst
    puts "func_eco: register [$inst getName] created as [$scan_master getName]"
}

# Leaves on the database's nets of the same registers, ports and macro pins. A port reaches the
# new logic through an input buffer of its own, of the stock flow's port buffer cell: sign-off
# rejects a port that meets logic directly, and edge_valid's own buffer drives the edge input,
# whose paths must not take the new load.
set port_buffers [dict create]
proc leaf_net {leaf} {
    global block registers db added port_buffers
    if {[lindex $leaf 0] eq "port"} {
        set name [lindex $leaf 1]
        if {[dict exists $port_buffers $name]} { return [dict get $port_buffers $name] }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "func_eco: no port $name" }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            $bterm connect $net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $::env(FUNC_ECO_PORT_BUFFER)] [new_gate_name]]
        dict set ::new_cells [$buffer getName] 1
        [$buffer findITerm A] connect $net
        set buffered [new_net]
        [$buffer findITerm Y] connect $buffered
        lappend added $buffer
        dict set port_buffers $name $buffered
        puts "func_eco: port $name buffered by [$buffer getName]"
        return $buffered
    }
    lassign $leaf kind base pin
    if {![dict exists $registers $base]} { error "func_eco: no register or macro $base in the database" }
    set iterm [[dict get $registers $base] findITerm $pin]
    if {$iterm eq "NULL"} { error "func_eco: $base has no pin $pin" }
    if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net] }
    return [$iterm getNet]
}

# Patched nets by their drivers, and the cone of each register
set drivers [dict create]
dict for {name gate} $patch_gates {
    lassign $gate master pins
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] eq "OUTPUT"} { dict set drivers $net $name }
    }
}
set copied_whole [dict create]
foreach entry $patch_registers {
    lassign $entry name base master d_net
    if {$base ni $::env(FUNC_ECO_COPIED)} continue
    set pending [list $d_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![dict exists $drivers $net]} continue
        set gate [dict get $drivers $net]
        if {[dict exists $copied_whole $gate]} continue
        dict set copied_whole $gate 1
        foreach {pin pin_net} [lindex [dict get $patch_gates $gate] 1] {
            if {[pin_direction [lindex [dict get $patch_gates $gate] 0] $pin] eq "INPUT"} { lappend pending $pin_net }
        }
    }
}

# A patched gate whose inputs are on the database's nets may be found there already: a cell of
# the same function class on the same nets, buffers aside. The edge flop's cone is copied whole,
# so that the raw ports and the port's own flop feed it and no net of the edge input takes load.
set resolved [dict create]
set reused [dict create]
proc resolve {net} {
    global resolved patch_leaves drivers patch_gates
    if {[dict exists $resolved $net]} { return [dict get $resolved $net] }
    if {[dict exists $patch_leaves $net]} {
        set found [leaf_net [dict get $patch_leaves $net]]
    } elseif {[dict exists $drivers $net]} {
        set found [build_gate [dict get $drivers $net]]
    } else {
        error "func_eco: patched net $net has no driver"
    }
    dict set resolved $net $found
    return $found
}
proc build_gate {name} {
    global patch_gates copied_whole block db added reused
    lassign [dict get $patch_gates $name] master pins
    set inputs {}
    set output ""
    foreach {pin net} $pins {
        if {[pin_direction $master $pin] eq "INPUT"} {
            lappend inputs $pin [resolve $net]
        } else {
            set output $pin
        }
    }
    if {[is_repeater $master] && [llength $inputs] == 2} { return [lindex $inputs 1] }
    if {![dict exists $copied_whole $name] && [llength $inputs]} {
        set match [matching_gate $master $inputs]
        if {$match ne ""} {
            dict set reused $name [$match getName]
            foreach iterm [$match getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [new_gate_name]]
    dict set ::new_cells [$inst getName] 1
    foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
    set net [new_net]
    [$inst findITerm $output] connect $net
    lappend added $inst
    return $net
}

set rewired {}
foreach entry $patch_registers {
    lassign $entry name base master d_net
    set root [resolve $d_net]
    set d_pin [[dict get $registers $base] findITerm D]
    set old [$d_pin getNet]
    if {$old ne "NULL"} {
        if {$old eq $root} continue
        $d_pin disconnect
        lappend rewired $old
    }
    $d_pin connect $root
}
puts "func_eco: [llength $added] cells created, [dict size $reused] patched gates found in the database"
dict for {gate match} $reused { puts "func_eco: patched $gate is the database's $match" }

# DEAD GATES
# The old cone of a rewired register loses the gates that fed it alone.
set swept {}
set pending $rewired
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_sequential [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} { lappend pending $input }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "func_eco: [llength $swept] dead gates removed"
foreach entry $swept { puts "func_eco: removed [lindex $entry 0] ([lindex $entry 1])" }

# CLOCKS, SCAN ENABLE AND PLACES OF THE NEW REGISTERS
# Each new register sits by the nearest register of its FUNC_ECO_NEIGHBOURS pattern to its cone's
# sources and takes that register's clock leaf, so that it is balanced with its neighbours.
set targets [dict create]
dict for {base inst} $created_registers {
    set pattern ""
    foreach {register neighbours} $::env(FUNC_ECO_NEIGHBOURS) {
        if {$register eq $base} { set pattern $neighbours }
    }
    if {$pattern eq ""} { error "func_eco: FUNC_ECO_NEIGHBOURS names no neighbours for $base" }
    lassign [cone_source_centre $inst] x y
    set neighbour [nearest_register $pattern $x $y $inst]
    if {$neighbour eq ""} { error "func_eco: no register matches $pattern" }
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    lassign [inst_centre $neighbour] nx ny
    dict set targets [$inst getName] [list $nx $ny]
    puts [format "func_eco: %s by %s (%.2f, %.2f), clock %s" [$inst getName] [$neighbour getName] \
              [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny] [[[$inst findITerm CLK] getNet] getName]]
}

# Each gate goes to the mean of the sources and sinks that it connects, the new registers held
# at their places, repeated until the gates settle.
foreach inst $added {
    if {![dict exists $targets [$inst getName]]} { dict set targets [$inst getName] [cone_source_centre $inst] }
}
for {set round 0} {$round < 50} {incr round} {
    set moved 0
    foreach inst $added {
        if {[dict exists $created_registers [base_name [$inst getName]]]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend points {*}[net_anchors $net $inst $targets]
        }
        if {![llength $points]} continue
        set x [expr {round(double([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points])}]
        lassign [dict get $targets [$inst getName]] old_x old_y
        set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
        dict set targets [$inst getName] [list $x $y]
    }
    if {$moved < 100} break
}

# SLEW AND CAPACITANCE
# Each new cell is set at its place for the estimate, and a cell whose net comes within the
# block's own margins of a slew or capacitance limit (SLEW_MARGIN, CAP_MARGIN) takes the next
# drive of its class and flavour. The reserved-bit flag's inverter drives the long wire from the
# edge input to the register core.
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
estimate_new_nets
set share_limit [expr {1 - max($::env(SLEW_MARGIN), $::env(CAP_MARGIN)) / 100.0}]
for {set round 0} {$round < 6} {incr round} {
    set sized 0
    foreach inst $added {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
        }
        if {$output eq ""} continue
        set share [limit_share $output]
        if {$share <= $share_limit} continue
        set from [[$inst getMaster] getName]
        set to [next_drive $from]
        if {$to eq ""} {
            puts [format "func_eco: %s (%s) reaches %.0f%% of a limit, with no larger drive" [$inst getName] $from [expr {100 * $share}]]
            continue
        }
        replace_cell [sta::find_instance [$inst getName]] $to
        puts [format "func_eco: %s from %s to %s, at %.0f%% of a limit" [$inst getName] $from $to [expr {100 * $share}]]
        incr sized
    }
    if {!$sized} break
}

# FILLERS UNDER THE NEW CELLS
# Each cell takes the free run of fill cells nearest its place, registers first, and the fill
# cells under it are removed. Taps and every other cell stay where they are.
set fill [fill_runs $block [dict values $targets] [expr {15 * [$block getDbUnitsPerMicron]}]]
set removed_fill {}
foreach inst [lsort -command by_width_down $added] {
    lassign [dict get $targets [$inst getName]] x y
    lassign [take_site $inst $x $y] row_orient site_x site_y covered
    $inst setOrient $row_orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    foreach filler $covered {
        lappend removed_fill [list [$filler getName] [[$filler getMaster] getName]]
        odb::dbInst_destroy $filler
    }
}

# SCAN
# Each new register goes into the clk chain ahead of the nearest scan flop on its own clock leaf,
# or on any clk leaf if its leaf has none. It takes that flop's scan input and scan enable, and
# the flop takes the new register's QN, so the chain gains one inversion.
set successors {}
dict for {base inst} $created_registers {
    set leaf [[$inst findITerm CLK] getNet]
    set next [nearest_chain_flop $block $inst $leaf]
    lappend successors $next
    set si [$next findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $link
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    puts "func_eco: [$inst getName] stitched ahead of [$next getName], scan input [$link getName], scan enable [[[$inst findITerm SE] getNet] getName]"
}

# HOLD
# The edge flop's cone is three gates from raw ports whose earliest arrival is the clock's mean,
# so it misses hold at FF, as the edge input's own registers did before their delay cells. Each
# end of the new paths within FUNC_ECO_HOLD_MARGIN at FF gets delay cells ahead of its pin, at
# most three. A cell that takes setup at SS below FUNC_ECO_SETUP_MARGIN is taken out again.
estimate_new_nets
set hold_margin $::env(FUNC_ECO_HOLD_MARGIN)
set setup_margin $::env(FUNC_ECO_SETUP_MARGIN)
set delay_cell $::env(FUNC_ECO_DELAY_CELL)
set ends {}
dict for {base inst} $created_registers { lappend ends [$inst findITerm D] [$inst findITerm SI] }
foreach next $successors { lappend ends [$next findITerm SI] }
set delays 0
foreach iterm $ends {
    set inst [$iterm getInst]
    set pin [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
    set label "[$inst getName]/[[$iterm getMTerm] getName]"
    for {set count 0} {$count < 3 && [endpoint_slack $pin min fast] < $hold_margin} {incr count} {
        lassign [inst_centre $inst] x y
        set name func_eco_hold_$delays
        set cell [odb::dbInst_create $block [$db findMaster $delay_cell] $name]
        dict set ::new_cells $name 1
        set link [odb::dbNet_create $block func_eco_hold_net_$delays]
        incr delays
        set source [$iterm getNet]
        $iterm disconnect
        foreach pin_iterm [$cell getITerms] {
            if {[$pin_iterm isInputSignal]} { $pin_iterm connect $source }
            if {[$pin_iterm isOutputSignal]} { $pin_iterm connect $link }
        }
        $iterm connect $link
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
        $cell setPlacementStatus PLACED
        estimate_new_nets
        if {[endpoint_slack $pin max slow] < $setup_margin} {
            undo_delay_cell $cell
            puts [format "func_eco: %s left at hold %.1f ps, a delay cell took setup below the margin" $label [endpoint_slack $pin min fast]]
            break
        }
        lassign [take_site $cell $x $y] orient site_x site_y covered
        $cell setOrient $orient
        $cell setLocation $site_x $site_y
        $cell setPlacementStatus PLACED
        foreach filler $covered {
            lappend removed_fill [list [$filler getName] [[$filler getMaster] getName]]
            odb::dbInst_destroy $filler
        }
        estimate_new_nets
        lappend added $cell
    }
    puts [format "func_eco: %s after %d %s, hold %.1f ps at FF, setup %.1f ps at SS" $label $count $delay_cell \
              [endpoint_slack $pin min fast] [endpoint_slack $pin max slow]]
}

set stream [open $work/removed_fillers.txt w]
foreach entry $removed_fill { puts $stream [lindex $entry 0] }
close $stream
puts "func_eco: [llength $removed_fill] fill cells removed under the new cells"
set counts [dict create]
foreach entry $removed_fill { dict incr counts [lindex $entry 1] }
dict for {master count} $counts { puts [format "func_eco:     %-28s %3d" $master $count] }

# EQUIVALENCE BEFORE ROUTING
# The cones of the changed registers, from the patch and from the database, as two small modules
# with the leaves as inputs, proved equal by Yosys.
write_cone_modules $block $patch_registers $patch_gates $patch_leaves $registers \
    $work/cone_patch.v $work/cone_database.v
set ::env(FUNC_ECO_GOLD) $work/cone_patch.v
set ::env(FUNC_ECO_GATE) $work/cone_database.v
if {[catch {exec yosys -q -l $work/cone_equivalence.log -c [file join [file dirname [info script]] func_eco_prove.tcl] 2>@1} message]} {
    puts $message
    error "func_eco: the database's cones differ from the patched netlist's (see $work/cone_equivalence.log)"
}
puts "func_eco: the database's cones of [llength $patch_registers] registers equal the patched netlist's"

# TIMING BEFORE THE ROUTE
report_new_paths $added "before the route (wires estimated)"

# ROUTE
# Only new cells are placed, and only nets whose pins changed lose their wires.
eco_close

set changed [changed_wires $wires_before [wire_signatures $block]]
set touched [dict create]
dict for {name pins} $eco_pins_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] {$iterm getId}]] ne $pins} { dict set touched $name 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $eco_pins_before [$net getName]]} { dict set touched [$net getName] 1 }
}
set others {}
foreach name $changed {
    if {![dict exists $touched $name]} { lappend others $name }
}
puts "func_eco: [llength $changed] nets rerouted, [expr {[llength $changed] - [llength $others]}] of them with new pins, [llength $others] others"
foreach name [lrange $others 0 19] { puts "func_eco: rerouted without new pins: $name" }
set stream [open $work/nets_rerouted.txt w]
foreach name $changed { puts $stream "[expr {[dict exists $touched $name] ? "touched" : "other"}] $name" }
close $stream

# RECORD
set stream [open $work/cells_added.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $stream [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $stream
set stream [open $work/cells_removed.txt w]
foreach entry $swept { puts $stream "[lindex $entry 0] [lindex $entry 1]" }
close $stream
write_chain_log $block $work/scan_chains.log

eco_final_checks $frozen $block func_eco $::env(REPORTS_DIR)/func_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The router may change a neighbour's wires while it clears its faults. The database is written
# first, so that the run can be judged, and the stage fails on more than FUNC_ECO_OTHER_NETS.
if {[llength $others] > $::env(FUNC_ECO_OTHER_NETS)} {
    error "func_eco: [llength $others] nets without new pins were rerouted, more than $::env(FUNC_ECO_OTHER_NETS)"
}
puts "func_eco: done"
