# The feed points of the supply bumps, as the [power] table of the top's sign-off configuration
# takes them. Each 40 x 40 um cell of the die has one VDD and one VSS bump, with a 16 um pad. In
# every row of cells the pads alternate VDD and VSS every 20 um, centred on the die. A pad feeds
# the M9 straps of its net that lie under it, at points 1.6 um apart along each strap, so that
# the points' boxes cover the strap under the pad.
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set pitch 40.0
set pad 16.0
set step 1.6

# PAD PLACES
set columns [expr {int(floor(($die_x - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_y - $pad) / ($pitch / 2))) + 1}]
set x0 [expr {($die_x - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_y - ($rows - 1) * $pitch / 2) / 2}]

# M9 STRAPS BY NET
proc m9_straps {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set out [open $::env(FEED_TOML) w]
puts $out "# Written by scripts/bump_feeds.tcl from [file tail $::env(FEED_ODB)]: $columns pad columns of $rows pads, pads $pad um, pitch $pitch um a rail"
foreach net_name {VDD VSS} first {0 1} {
    set straps [m9_straps [$block findNet $net_name]]
    if {[llength $straps] == 0} { error "feeds: no M9 strap on $net_name" }
    set points {}
    set pads 0
    for {set column 0} {$column < $columns} {incr column} {
        set cx [expr {$x0 + $column * $pitch}]
        for {set row $first} {$row < $rows} {incr row 2} {
            set cy [expr {$y0 + $row * $pitch / 2}]
            set px0 [expr {($cx - $pad / 2) * $dbu}]
            set px1 [expr {($cx + $pad / 2) * $dbu}]
            set py0 [expr {($cy - $pad / 2) * $dbu}]
            set py1 [expr {($cy + $pad / 2) * $dbu}]
            set covered 0
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 < $px0 || $sx1 > $px1 || $sy1 < $py0 || $sy0 > $py1} continue
                set sx [expr {($sx0 + $sx1) / 2.0 / $dbu}]
                set ya [expr {max($sy0, $py0) / double($dbu) + $step / 2}]
                set yb [expr {min($sy1, $py1) / double($dbu) - $step / 2}]
                for {set y $ya} {$y <= $yb + 1e-6} {set y [expr {$y + $step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $sx $y]
                }
                incr covered
            }
            if {$covered == 0} { error [format "feeds: the %s pad at (%.1f, %.1f) covers no M9 strap of its net" $net_name $cx $cy] }
            incr pads
        }
    }
    puts "feeds: $net_name $pads pads, [llength $points] points"
    puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
