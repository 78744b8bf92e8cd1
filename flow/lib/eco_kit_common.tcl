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
