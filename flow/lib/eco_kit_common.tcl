# FROZEN OUTLINE
# Die and core, every pin's direction and shapes, every macro's master, origin, orientation and
# status, as one dict entry each, so that two blocks compare entry by entry
proc frozen_state {block} {
    set state [dict create]
    foreach {key rect} [list die [$block getDieArea] core [$block getCoreArea]] {
        dict set state $key [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set state "pin [$bterm getName]" [list [$bterm getIoType] [lsort $shapes]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set state "macro [$inst getName]" \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# One line for each entry that differs, or that only one side has
proc frozen_differences {before after} {
    set lines {}
    foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $key] ? [dict get $before $key] : "absent"}]
        set new [expr {[dict exists $after $key] ? [dict get $after $key] : "absent"}]
        if {$old ne $new} { lappend lines "$key: $old, now $new" }
    }
    return $lines
}

# CELL FUNCTIONS
# A Liberty cell's ports with their directions and functions, or "" for a master without Liberty
proc cell_function {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} { return "" }
    set ports {}
    foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
        set direction [get_property $port direction]
        if {$direction eq "internal"} continue
        lappend ports [list [get_full_name $port] $direction [$port function]]
    }
    return [lsort $ports]
}

# A buffer or delay cell: one input, and one output that repeats it
proc is_buffer {name} {
    set inputs {}
    set outputs {}
    foreach port [cell_function $name] {
        lassign $port port_name direction function
        if {$direction eq "input"} { lappend inputs $port_name }
        if {$direction eq "output"} { lappend outputs $function }
    }
    return [expr {[llength $inputs] == 1 && $outputs eq $inputs}]
}

# Physical cells without logic: fill, decap, taps and end caps
proc is_physical {master} {
    set type [$master getType]
    return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

# A clock buffer's signal pins and nets, named by LABEL in its errors:
# {inst master input output upstream downstream}
proc clock_buffer_nets {block name label} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$label: no delay buffer $name" }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} { error "$label: $name is a $master, not a buffer" }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "" || $output eq ""} { error "$label: $name has no input or no output pin" }
    set upstream [$input getNet]
    set downstream [$output getNet]
    if {$upstream eq "NULL" || $downstream eq "NULL"} { error "$label: $name is not connected" }
    return [list $inst $master $input $output $upstream $downstream]
}

# After an ECO's route: no antenna fault, and the outline, pins and macros as they were
proc eco_final_checks {frozen block label antenna_report} {
    set antennas [check_antennas -report_file $antenna_report]
    if {$antennas > 0} { error "$label: $antennas nets with antenna faults" }
    set differences [frozen_differences $frozen [frozen_state $block]]
    foreach line [lrange $differences 0 19] { puts "$label: changed $line" }
    if {[llength $differences]} { error "$label: [llength $differences] changes to the outline, pins or macros" }
    puts "$label: outline, [llength [$block getBTerms]] pins and the macros unchanged"
}

# The cell that drives a clock buffer's input net, named by LABEL in its error
proc clock_buffer_driver {upstream name label} {
    foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "$label: the input net of $name has no cell driver"
}

# CLOCK DELAY BUFFER TOWARDS THE MIDPOINT OF ITS INPUT WIRE
# Inside an ECO round (flow/lib/eco_route.tcl, between eco_open and eco_close): the buffer is put
# at the midpoint between its driver's centre and its own and released from the cells that the
# legalizer holds, so that eco_close legalizes it to the nearest free site, and both its nets
# lose their wires, so that the round's route wires them again. Why: flow/lib/clock_moves.tcl.
proc move_to_wire_midpoint {block name} {
    lassign [clock_buffer_nets $block $name clock_moves] inst master input output upstream downstream
    set driver [clock_buffer_driver $upstream $name clock_moves]
    set dbox [$driver getBBox]
    set box [$inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x0 y0
    set x [expr {($dx + $bx) / 2 - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {($dy + $by) / 2 - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    dict unset ::eco_old_insts $name
    foreach net [list $upstream $downstream] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts [format "clock_moves: %s (%s) from (%.2f, %.2f) towards (%.2f, %.2f), its driver %s at (%.2f, %.2f)" \
              $name $master [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$driver getName] \
              [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
}
