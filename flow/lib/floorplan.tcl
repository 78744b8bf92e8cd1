proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc edge_of {inst side} {
    set box [$inst getBBox]
    return [expr {[$box $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    set sorted {}
    foreach item [lsort -dictionary -index 0 $found] { lappend sorted [lindex $item 1] }
    return $sorted
}

# Places a macro with its lower-left corner at (x, y) um after orientation, or just above and
# right of it, with x on the site grid and y on the M4 track grid of its pins. Where that would
# leave the core, the corner goes just below or left instead.
proc place_flush {inst x y orient} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x_step [$site getWidth]
    set y_step [micron 0.048]
    set y_offset [micron 0.012]
    set column [expr {ceil(([micron $x] - [$core xMin]) / double($x_step) - 1e-6)}]
    set dx [expr {int($column * $x_step) + [$core xMin]}]
    if {$dx + [$master getWidth] > [$core xMax]} { set dx [expr {$dx - $x_step}] }
    set track [expr {ceil(([micron $y] - $y_offset) / double($y_step) - 1e-6)}]
    set dy [expr {int($track * $y_step) + $y_offset}]
    if {$dy + [$master getHeight] > [$core yMax]} { set dy [expr {$dy - $y_step}] }
    $inst setOrient $orient
    $inst setLocation $dx $dy
    $inst setPlacementStatus FIRM
}

# Bus bits in index order, for pin groups that keep their order along an edge.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}
