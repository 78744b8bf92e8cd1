source [file dirname [info script]]/../flow/lib/scan.tcl

# SETTINGS
# A flow setting is read from the block's config.mk, where every one is a plain export.
proc setting {name} {
    set text [read [open $::env(CHECK_CONFIG)]]
    regsub -all {\\\n} $text " " text
    foreach line [split $text "\n"] {
        if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*)$" $line -> value]} { return [string trim $value] }
    }
    return ""
}

set failures 0
proc verdict {item problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $item: [llength $problems] problems"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
    } else {
        puts "PASS $item"
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CHECK_LEVEL)
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# OUTLINE AND UTILIZATION
set problems {}
foreach {name box} [list die $die core $core] {
    set width [$box dx]
    set height [$box dy]
    if {$level eq "partition" && abs($width - $height) > $site_width} {
        lappend problems "$name is [um $width] x [um $height] um, not square"
    }
}
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
# The tree, hold buffers and repair still add 2 to 4 points after placement.
if {$level eq "partition" && ($utilization < 50.0 || $utilization > 56.0)} {
    lappend problems [format "utilization %.1f%% is outside 50 to 56%% at placement (target 54%%)" $utilization]
}
verdict outline $problems

# MACROS
# Turned by a multiple of 180 degrees or mirrored, fixed, flush with a core edge, and with
# 8 um clear in front of the pin edge.
set channel [expr {8 * $dbu}]
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set is_partition [string equal [[$inst getMaster] getName] voxel_partition]
    if {$orient ni {R0 MX MY R180}} { lappend problems "$name is turned to $orient" }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is not fixed" }
    if {$is_partition} continue
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                   [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
    if {[tcl::mathfunc::min {*}$gaps] < 0} { lappend problems "$name leaves the core" }
    if {[tcl::mathfunc::min {*}$gaps] > $site_width && $level eq "partition"} {
        lappend problems "$name is not flush with a core edge"
    }
    set pins_x0 [$box xMax]; set pins_x1 [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
        set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
    }
    if {$pins_x0 - [$box xMin] < [$box xMax] - $pins_x1} {
        set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
        lappend problems "$name faces a core edge with its pins"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] $front]} {
            lappend problems "$name has [$other getName] within 8 um of its pin edge"
        }
    }
}
verdict macros $problems

# KEEP-OUTS
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set zone [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
                   [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
    foreach row [$block getRows] {
        if {[overlap [corners [$row getBBox]] $zone]} { lappend problems "row [$row getName] enters the halo of [$inst getName]" }
    }
}
foreach inst $cells {
    if {![$inst isPlaced]} { lappend problems "[$inst getName] is not placed"; continue }
    foreach macro $macros {
        if {[overlap [corners [$inst getBBox]] [corners [$macro getBBox]]]} {
            lappend problems "[$inst getName] overlaps [$macro getName]"
        }
    }
}
verdict keep-outs $problems

# PINS
proc pin_box {bterm} {
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { set box $shape; set ::pin_layer([$bterm getName]) [[$shape getTechLayer] getName] }
    }
    return $box
}
set problems {}
set die_x0 [$die xMin]; set die_y0 [$die yMin]; set die_x1 [$die xMax]; set die_y1 [$die yMax]
set corner [expr {2 * $dbu}]
if {$level eq "partition"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [pin_box $bterm]
        if {$box eq ""} { lappend problems "$name is not placed"; continue }
        if {[$box yMax] != $die_y1} { lappend problems "$name is not on the north edge" }
    }
    set box [pin_box [$block findBTerm clk]]
    if {$box ne "" && [$box xMax] < $die_x1 - $corner} { lappend problems "clk is [um [expr {$die_x1 - [$box xMax]}]] um from the northeast corner" }
} else {
    set partitions [lsort -integer -index 1 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "voxel_partition"} continue
        list $inst [[$inst getBBox] yMin]
    }]]
    set south_top [[[lindex $partitions 0 0] getBBox] yMax]
    set north_bottom [[[lindex $partitions end 0] getBBox] yMin]
    set channel_x0 0; set channel_x1 0
    foreach item $partitions {
        set box [[lindex $item 0] getBBox]
        if {[$box yMin] < $south_top} {
            if {[$box xMin] == $die_x0} { set channel_x0 [$box xMax] } else { set channel_x1 [$box xMin] }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [pin_box $bterm]
        if {$box eq ""} { lappend problems "$name is not placed"; continue }
        set in_spine [expr {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom}]
        switch -glob -- $name {
            edge_* { set ok [expr {[$box xMin] == $die_x0 && $in_spine}] }
            result_* { set ok [expr {[$box xMax] == $die_x1 && $in_spine}] }
            reg_* { set ok [expr {[$box yMin] == $die_y0 && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1}] }
            scan_in* - scan_out* { set ok [expr {([$box xMin] == $die_x0 || [$box xMax] == $die_x1) && $in_spine}] }
            clk {
                # Within 2 um of the southwest corner, on the west edge or, for a vertical
                # layer such as M7, on the south edge
                set ok [expr {([$box xMin] == $die_x0 && [$box yMax] <= $die_y0 + $corner) ||
                              ([$box yMin] == $die_y0 && [$box xMax] <= $die_x0 + $corner)}]
            }
            default { set ok [expr {[$box xMin] == $die_x0 && $in_spine}] }
        }
        if {!$ok} { lappend problems "$name is off its edge" }
    }
}
verdict pins $problems

# PARTITION PLACEMENT
if {$level eq "top"} {
    set problems {}
    set expected {0 0 R0 1 0 MY 0 1 MX 1 1 R180}
    set found 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "voxel_partition"} continue
        incr found
        set box [$inst getBBox]
        set column [expr {[$box xMin] > ($die_x0 + $die_x1) / 2}]
        set row [expr {[$box yMin] > ($die_y0 + $die_y1) / 2}]
        foreach {c r orient} $expected {
            if {$c == $column && $r == $row && [$inst getOrient] ne $orient} {
                lappend problems "[$inst getName] is [$inst getOrient], not $orient"
            }
        }
        if {[$box getDX] != [$box getDY]} { lappend problems "[$inst getName] is not square" }
    }
    if {$found != 4} { lappend problems "$found partitions instead of 4" }
    if {$channel_x1 - $channel_x0 > 12 * $dbu} { lappend problems "west to east channel is [um [expr {$channel_x1 - $channel_x0}]] um" }
    verdict partitions $problems
}

# ROUTING LAYERS
set top_layer [expr {$level eq "partition" ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} { lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer" }
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$bterm getName] is on [$layer getName]"
            }
            if {$supply && $level eq "partition" && [$layer getName] ne "M6"} {
                lappend problems "supply pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
verdict layers $problems

# SCAN CHAINS
# Each chain runs from scan_in[c] through scan inputs, over buffers at most, to scan_out[c], on one
# clock, with no synchronizer flop and at most SCAN_MAX_LENGTH flops. Every scan flop is on one.
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads [list flop $inst]; continue }
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
        if {[[$inst getMaster] getName] eq "voxel_partition"} { lappend loads [list block "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
    return $loads
}

set problems {}
set limit [setting SCAN_MAX_LENGTH]
set synchronizers [synchronizer_flops [setting SCAN_ASYNC_PORTS]]
set on_chain [dict create]
foreach {clock first last} [setting SCAN_CHAIN_GROUPS] {
    for {set index $first} {$index <= $last} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [$bterm getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= 2 * $limit} {
            set loads [scan_loads $net]
            if {[list port "scan_out\[$index\]"] in $loads} { set ended 1; break }
            set flops [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
            if {[llength $flops] != 1} { break }
            set flop [lindex $flops 0]
            incr length
            if {[dict exists $on_chain $flop]} { lappend problems "chain $index reaches [$flop getName] twice"; break }
            dict set on_chain $flop $index
            if {[clock_root $flop] ne $clock} { lappend problems "chain $index takes [$flop getName] on [clock_root $flop]" }
            if {$flop in $synchronizers} { lappend problems "chain $index holds synchronizer flop [$flop getName]" }
            set net [[$flop findITerm QN] getNet]
        }
        if {!$ended} { lappend problems "chain $index is broken after $length flops" }
        if {$length > $limit} { lappend problems "chain $index holds $length flops, over $limit" }
        puts "chain $index: $length flops on $clock"
    }
}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} {
        lappend problems "[$inst getName] is on no chain"
    }
    if {[regexp {^DFF} $master] && $inst ni $synchronizers} {
        lappend problems "[$inst getName] is not a scan flop"
    }
}
if {$level eq "top"} {
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || $index >= 64} continue
        set loads [scan_loads [$bterm getNet]]
        if {[llength [lsearch -all -index 0 $loads block]] != 1} {
            lappend problems "scan_in\[$index\] does not reach exactly one partition"
        }
    }
}
verdict chains $problems

puts [expr {$failures ? "CHECK FLOORPLAN FAIL ($failures)" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
