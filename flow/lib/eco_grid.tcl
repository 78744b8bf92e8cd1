# SUPPLY MESH ECO ON THE ROUTED TOP: M8 AND M9 STRAPS
# Run through ORFS 'run' after the hold ECO at the reset ports, on its 6_1_fill.odb, which it
# writes again; 'do-6_report' and 'do-gds' then write the final views. M8 and M9 carry only
# supply straps, so straps and vias added there meet no signal wire.
#
# Route 6's sign-off IR check read 5.4% of drop on VDD (limit 2% in the top), 20 to 26 mV under
# the west spine's cells and SRAMs, with the grid fed at its M9 feed points. The M9 straps
# (1.6 um every 40 um a rail) and the M8 straps (1.6 um every 20 um) hold most of that: between
# two feed points 40 um apart each M9 strap carries a 40 x 40 um tile's current, about 5 mA, and
# each M8 strap a 20 x 40 um tile's. The straps are at the deck's widest (M8.W.5, M9.W.5: 2 um),
# so the pitch shrinks instead: ECO_GRID_M9_SPLIT straps a rail where there was one on M9
# (every 40 / split um) and ECO_GRID_M8_SPLIT on M8, each a copy of the existing strap moved
# along, with the existing vias' masters at every new crossing: V8 where M8 meets M9 and V7
# where a new M8 strap meets an M7 strap of its net. The feed points stay on the old M9 straps.
# A database that already holds the straps is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set m9_split $::env(ECO_GRID_M9_SPLIT)
set m8_split $::env(ECO_GRID_M8_SPLIT)

# Straps on a layer and vias by master of one net: {layer {boxes}} and {via {sboxes}}
proc supply_shapes {net} {
    set straps [dict create]
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL"} { dict lappend vias [$via getName] $box }
            } elseif {[$box getWireShapeType] eq "STRIPE"} {
                dict lappend straps [[$box getTechLayer] getName] $box
            }
        }
    }
    return [list $straps $vias]
}

proc box_rect {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

# The centre of two rectangles' overlap, or {} where they do not overlap
proc overlap_centre {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} { return {} }
    return [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
}

# The via master that joins a strap of lower to one of upper, and its origin's offset from the
# centre of the two straps' overlap: {via dx dy}
proc crossing_via {vias lower_boxes upper_boxes prefix} {
    dict for {name boxes} $vias {
        if {![string match $prefix* $name]} continue
        set box [lindex $boxes 0]
        lassign [$box getViaXY] x y
        foreach lower $lower_boxes {
            lassign [box_rect $lower] lx0 ly0 lx1 ly1
            if {$x < $lx0 || $x > $lx1 || $y < $ly0 || $y > $ly1} continue
            foreach upper $upper_boxes {
                lassign [box_rect $upper] ux0 uy0 ux1 uy1
                if {$x < $ux0 || $x > $ux1 || $y < $uy0 || $y > $uy1} continue
                lassign [overlap_centre [box_rect $lower] [box_rect $upper]] cx cy
                return [list [$box getBlockVia] [expr {$x - $cx}] [expr {$y - $cy}]]
            }
        }
    }
    error "eco: no $prefix via between the straps"
}

# New straps along one axis: copies of each existing strap moved by pitch / split steps, inside
# the die and clear of every strap already there by the deck's 1 um for wide edges.
proc new_straps {boxes axis pitch split die_min die_max others} {
    set made {}
    foreach box $boxes {
        lassign [box_rect $box] x0 y0 x1 y1
        for {set step 1} {$step < $split} {incr step} {
            set shift [expr {int(round(double($pitch) * $step / $split))}]
            if {$axis eq "x"} { set rect [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]; set lo 0 } \
            else { set rect [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]; set lo 1 }
            set a [lindex $rect $lo]
            set b [lindex $rect [expr {$lo + 2}]]
            if {$a < $die_min || $b > $die_max} continue
            set clear 1
            foreach other [concat $others $made] {
                set oa [lindex $other $lo]
                set ob [lindex $other [expr {$lo + 2}]]
                if {$a < $ob + 1000 && $oa < $b + 1000} { set clear 0; break }
            }
            if {$clear} { lappend made $rect }
        }
    }
    return $made
}

set supply_nets [list [$block findNet VDD] [$block findNet VSS]]
set existing {}
foreach net $supply_nets {
    lassign [supply_shapes $net] straps vias
    dict set existing [$net getName] [list $straps $vias]
}
set m9_count [expr {[llength [dict get [lindex [dict get $existing VDD] 0] M9]]}]
puts "eco: M9 straps a rail before the ECO: $m9_count"

# Every strap of either net on a layer, for the spacing test
proc layer_rects {existing layer} {
    set rects {}
    dict for {name shapes} $existing {
        foreach box [dict get [lindex $shapes 0] $layer] { lappend rects [box_rect $box] }
    }
    return $rects
}
set m9_others [layer_rects $existing M9]
set m8_others [layer_rects $existing M8]
set m9_pitch 40000
set m8_pitch 20000

set added_straps 0
set added_vias 0
foreach net $supply_nets {
    set name [$net getName]
    lassign [dict get $existing $name] straps vias
    set m7 [dict get $straps M7]
    set m8 [dict get $straps M8]
    set m9 [dict get $straps M9]
    lassign [crossing_via $vias $m8 $m9 via8_9] v8 v8_dx v8_dy
    lassign [crossing_via $vias $m7 $m8 via7_8] v7 v7_dx v7_dy
    set swire [lindex [$net getSWires] 0]
    set tech [ord::get_db_tech]

    set new_m9 [new_straps $m9 x $m9_pitch $m9_split [$die xMin] [$die xMax] $m9_others]
    set new_m8 [new_straps $m8 y $m8_pitch $m8_split [$die yMin] [$die yMax] $m8_others]
    lappend m9_others {*}$new_m9
    lappend m8_others {*}$new_m8
    foreach rect $new_m9 {
        odb::dbSBox_create $swire [$tech findLayer M9] {*}$rect STRIPE
        incr added_straps
    }
    foreach rect $new_m8 {
        odb::dbSBox_create $swire [$tech findLayer M8] {*}$rect STRIPE
        incr added_straps
    }

    # V8 at every crossing of a new M8 or M9 strap with an M9 or M8 strap of the net
    set all_m8 [concat [lmap box $m8 {box_rect $box}] $new_m8]
    set all_m9 [concat [lmap box $m9 {box_rect $box}] $new_m9]
    set old_m8 [lmap box $m8 {box_rect $box}]
    set old_m9 [lmap box $m9 {box_rect $box}]
    foreach r8 $all_m8 {
        foreach r9 $all_m9 {
            if {$r8 in $old_m8 && $r9 in $old_m9} continue
            set centre [overlap_centre $r8 $r9]
            if {![llength $centre]} continue
            lassign $centre cx cy
            odb::dbSBox_create $swire $v8 [expr {$cx + $v8_dx}] [expr {$cy + $v8_dy}] STRIPE
            incr added_vias
        }
    }
    # V7 at every crossing of a new M8 strap with an M7 strap of the net
    foreach r8 $new_m8 {
        foreach box $m7 {
            set centre [overlap_centre [box_rect $box] $r8]
            if {![llength $centre]} continue
            lassign $centre cx cy
            odb::dbSBox_create $swire $v7 [expr {$cx + $v7_dx}] [expr {$cy + $v7_dy}] STRIPE
            incr added_vias
        }
    }
    puts "eco: $name, [llength $new_m9] M9 and [llength $new_m8] M8 straps added"
}
puts "eco: $added_straps straps and $added_vias vias added"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
