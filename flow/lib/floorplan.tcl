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
# right of it, so that the centres of its M4 signal pins lie on M4 tracks and on M5 tracks.
# Off both grids, a pin has no access point and the detailed router fails on it (DRT-0255).
# Where that would leave the core, the corner goes one track below or left instead.
proc place_flush {inst x y orient} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    $inst setOrient $orient
    $inst setLocation 0 0
    set pin_x ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set box [$iterm getBBox]
                set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
            if {$pin_x ne ""} break
        }
        if {$pin_x ne ""} break
    }
    if {$pin_x eq ""} { error "floorplan: [$inst getName] has no M4 signal pin" }
    set vertical [$block findTrackGrid [$tech findLayer M5]]
    set horizontal [$block findTrackGrid [$tech findLayer M4]]
    lassign [$vertical getGridPatternX 0] x_origin x_count x_step
    lassign [$horizontal getGridPatternY 0] y_origin y_count y_step
    set dx [expr {$x_origin - $pin_x + $x_step * int(ceil(([micron $x] + $pin_x - $x_origin) / double($x_step) - 1e-9))}]
    if {$dx + [$master getWidth] > [$core xMax]} { set dx [expr {$dx - $x_step}] }
    set dy [expr {$y_origin - $pin_y + $y_step * int(ceil(([micron $y] + $pin_y - $y_origin) / double($y_step) - 1e-9))}]
    if {$dy + [$master getHeight] > [$core yMax]} { set dy [expr {$dy - $y_step}] }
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
