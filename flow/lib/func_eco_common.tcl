# NAMES
# A register's name without escapes and without the cell suffix that synthesis appends
proc base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} name
    return $name
}

# The database keeps the brackets of a flattened name escaped
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set ::gate_serial 0
proc new_gate_name {} {
    set block [ord::get_db_block]
    while {[$block findInst func_eco_gate_$::gate_serial] ne "NULL"} { incr ::gate_serial }
    return func_eco_gate_$::gate_serial
}

# CELLS
proc is_sequential {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc is_repeater {name} {
    return [regexp {^(BUF|HB)} $name]
}

proc pin_direction {master pin} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "func_eco: no master $master" }
    set mterm [$cell findMTerm $pin]
    if {$mterm eq "NULL"} { error "func_eco: $master has no pin $pin" }
    return [$mterm getIoType]
}

# The function class of a cell: its name without drive and flavour
proc cell_stem {name} {
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $name -> stem]} { return $name }
    return $stem
}

# Cells whose inputs may be exchanged
proc is_symmetric {stem} {
    return [regexp {^(AND|OR|NAND|NOR)[2-5]$|^X(N)?OR2$} $stem]
}

# A net's source: the net above any buffers and delay cells that drive it
proc source_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} { return $net }
        set above ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set above [$iterm getNet] }
        }
        if {$above eq ""} { return $net }
        set net $above
    }
    return $net
}

# Cell inputs that a source net reaches through buffers and delay cells
proc tree_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# A database gate of the patched gate's class whose inputs are on the same source nets
proc matching_gate {master inputs} {
    set stem [cell_stem $master]
    set wanted [dict create]
    foreach {pin net} $inputs { dict set wanted $pin [$net getId] }
    set sorted [lsort [dict values $wanted]]
    set seen [dict create]
    foreach iterm [tree_loads [lindex $inputs 1]] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[cell_stem [[$inst getMaster] getName]] ne $stem || [[$inst getMaster] isBlock]} continue
        set found [dict create]
        foreach pin_iterm [$inst getITerms] {
            if {![$pin_iterm isInputSignal] || [$pin_iterm getNet] eq "NULL"} continue
            dict set found [[$pin_iterm getMTerm] getName] [[source_net [$pin_iterm getNet]] getId]
        }
        if {[dict size $found] != [dict size $wanted]} continue
        set same 1
        dict for {pin id} $wanted {
            if {![dict exists $found $pin] || [dict get $found $pin] != $id} { set same 0 }
        }
        if {$same || ([is_symmetric $stem] && [lsort [dict values $found]] eq $sorted)} { return $inst }
    }
    return ""
}

# PLACES
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that the ECO creates, by name
set ::new_cells [dict create]
proc is_new {inst} {
    return [dict exists $::new_cells [$inst getName]]
}

# Where a net's signal comes from: its input port or its driver
proc net_source_point {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![is_new [$iterm getInst]]} { return [inst_centre [$iterm getInst]] }
    }
    return {}
}

# The mean place of the placed sources behind a new cell's inputs, through other new cells
proc cone_source_centre {inst} {
    set points {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
            set point [net_source_point $net]
            if {[llength $point]} {
                lappend points $point
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend pending [$driver getInst] }
            }
        }
    }
    if {![llength $points]} { error "func_eco: [$inst getName] has no placed source" }
    set x [expr {round(double([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points])}]
    set y [expr {round(double([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points])}]
    return [list $x $y]
}

# The points that pull a new cell on one of its nets: the source of a net that it reads, or
# every other pin of a new net, new cells at their current targets
proc net_anchors {net inst targets} {
    set points {}
    set input 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst && [$iterm isInputSignal]} { set input 1 }
    }
    # A raw port pulls four times as hard, so that its stub stays short
    if {$input && ![string match func_eco_net_* [$net getName]]} {
        set point [net_source_point $net]
        if {[llength [$net getBTerms]]} { return [list $point $point $point $point] }
        if {[llength $point]} { return [list $point] }
    }
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[dict exists $targets [$other getName]]} {
            lappend points [dict get $targets [$other getName]]
        } elseif {![is_new $other]} {
            lappend points [inst_centre $other]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc nearest_register {pattern x y exclude} {
    set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $pattern]
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $exclude || ![is_sequential [$inst getMaster]] || [is_new $inst]} continue
        if {![string match $pattern [base_name [$inst getName]]]} continue
        lassign [inst_centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# FILL RUNS
# For each row near the places, the runs of abutting fill cells: {xmin xmax {fillers}}
proc fill_runs {block points radius} {
    global fill_rows
    set fill_rows [dict create]
    set boxes {}
    foreach point $points {
        lassign $point x y
        lappend boxes [list [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach window $boxes {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
                break
            }
        }
    }
    dict for {y members} $cells {
        set runs {}
        foreach member [lsort -integer -index 0 $members] {
            lassign $member x0 x1 inst
            if {[llength $runs] && [lindex $runs end 1] == $x0} {
                lset runs end 1 $x1
                lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
            } else {
                lappend runs [list $x0 $x1 [list $inst]]
            }
        }
        dict set fill_rows $y $runs
    }
}

proc by_width_down {a b} {
    return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# The nearest legal site for a cell on fill, and the fill cells under it:
# {orient x y fillers}. The run loses the span the cell takes.
proc take_site {inst x y} {
    global fill_rows
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set rows $row_y $row
    }
    set best {}
    set best_cost 0
    dict for {row_y runs} $fill_rows {
        if {![dict exists $rows $row_y]} continue
        set row [dict get $rows $row_y]
        lassign [$row getOrigin] row_x
        set site [[$row getSite] getWidth]
        set index 0
        foreach run $runs {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                set left [expr {$x - $width / 2}]
                set left [expr {max($x0, min($left, $x1 - $width))}]
                set left [expr {$row_x + (($left - $row_x + $site / 2) / $site) * $site}]
                if {$left < $x0} { incr left $site }
                if {$left + $width > $x1} { incr left -$site }
                if {$left >= $x0 && $left + $width <= $x1} {
                    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                    if {![llength $best] || $cost < $best_cost} {
                        set best [list $row_y $index $left [$row getOrient]]
                        set best_cost $cost
                    }
                }
            }
            incr index
        }
    }
    if {![llength $best]} { error "func_eco: no fill run near [$inst getName] is wide enough" }
    lassign $best row_y index left orient
    set runs [dict get $fill_rows $row_y]
    lassign [lindex $runs $index] x0 x1 fillers
    set covered {}
    set kept {}
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] > $left && [$box xMin] < $left + $width} {
            lappend covered $filler
        } else {
            lappend kept $filler
        }
    }
    set split {}
    if {$left > $x0} { lappend split [list $x0 $left [lmap f $kept {expr {[[$f getBBox] xMax] <= $left ? $f : [continue]}}]] }
    if {$left + $width < $x1} { lappend split [list [expr {$left + $width}] $x1 [lmap f $kept {expr {[[$f getBBox] xMin] >= $left + $width ? $f : [continue]}}]] }
    dict set fill_rows $row_y [lreplace $runs $index $index {*}$split]
    return [list $orient $left $row_y $covered]
}

# SCAN
# The scan flop on the clock leaf nearest the new register, or the nearest on any clk leaf
proc nearest_chain_flop {block inst leaf} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance 0
    foreach pass {leaf clock} {
        foreach flop [$block getInsts] {
            if {$flop eq $inst || [is_new $flop] || ![string match SDFH* [[$flop getMaster] getName]]} continue
            if {[[$flop findITerm SI] getNet] eq "NULL"} continue
            if {$pass eq "leaf" && [[$flop findITerm CLK] getNet] ne $leaf} continue
            if {$pass eq "clock" && [clock_root $flop] ne "clk"} continue
            lassign [inst_centre $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        if {$best ne ""} { return $best }
    }
    error "func_eco: no clk scan flop for [$inst getName]"
}

# Each chain from its scan input port to its scan output port, through buffers and delay cells,
# as the stitch step logs it
proc write_chain_log {block file} {
    set stream [open $file w]
    set chains 0
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend inputs [list $index $bterm] }
    }
    foreach entry [lsort -integer -index 0 $inputs] {
        lassign $entry index bterm
        set net [$bterm getNet]
        # Chains 0 to 63 run through the partitions, whose own stitch logs count them
        set macro 0
        foreach iterm [tree_loads $net] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro} continue
        set flops 0
        set clock ""
        set ended 0
        for {set step 0} {$step < 2000 && !$ended} {incr step} {
            set next ""
            foreach iterm [tree_loads $net] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
            foreach candidate [concat [list $net] [tree_nets $net]] {
                foreach out [$candidate getBTerms] {
                    if {[$out getName] eq "scan_out\[$index\]"} { set ended 1 }
                }
            }
            if {$ended || $next eq ""} break
            incr flops
            if {$clock eq ""} { set clock [clock_root $next] }
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} { error "func_eco: chain $index does not reach scan_out\[$index\]" }
        if {$flops > $::env(SCAN_MAX_LENGTH)} { error "func_eco: chain $index has $flops flops, over $::env(SCAN_MAX_LENGTH)" }
        puts $stream "scan: chain $index on $clock, $flops flops"
        puts "func_eco: chain $index on $clock, $flops flops"
        incr chains
    }
    close $stream
    if {!$chains} { error "func_eco: no scan chain traced" }
}

proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# CONES AS MODULES
# Leaves are named by a shared index, outputs by the register's order in the patch
proc leaf_port {key} {
    global leaf_index
    if {![dict exists $leaf_index $key]} { dict set leaf_index $key leaf_[dict size $leaf_index] }
    return [dict get $leaf_index $key]
}

proc write_cone_modules {block patch_registers patch_gates patch_leaves registers patch_file database_file} {
    global leaf_index
    set leaf_index [dict create]

    # Patch side
    set names [dict create]
    set serial 0
    set cells {}
    set outputs {}
    proc patch_wire {net} {
        upvar 1 names names serial serial patch_leaves patch_leaves
        if {[dict exists $patch_leaves $net]} { return [leaf_port [dict get $patch_leaves $net]] }
        if {![dict exists $names $net]} { dict set names $net w_[incr serial] }
        return [dict get $names $net]
    }
    set index 0
    foreach entry $patch_registers {
        lappend outputs [list next_$index [patch_wire [lindex $entry 3]]]
        incr index
    }
    set count 0
    dict for {name gate} $patch_gates {
        lassign $gate master pins
        set connections {}
        foreach {pin net} $pins { lappend connections ".$pin\([patch_wire $net]\)" }
        lappend cells "  $master g_[incr count] ([join $connections {, }]);"
    }
    set patch_cells $cells
    set patch_outputs $outputs
    set patch_wires [dict values $names]

    # Database side
    set names [dict create]
    set cells {}
    set outputs {}
    set pending {}
    set index 0
    foreach entry $patch_registers {
        set net [[[dict get $registers [lindex $entry 1]] findITerm D] getNet]
        lappend outputs [list next_$index [database_wire $net names]]
        lappend pending $net
        incr index
    }
    set done [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [cone_driver $net]
        if {[lindex $driver 0] ne "gate"} continue
        set inst [lindex $driver 1]
        if {[dict exists $done [$inst getName]]} continue
        dict set done [$inst getName] 1
        set connections {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            lappend connections ".[[$iterm getMTerm] getName]\([database_wire $pin_net names]\)"
            if {[$iterm isInputSignal]} { lappend pending $pin_net }
        }
        lappend cells "  [[$inst getMaster] getName] g_[dict size $done] ([join $connections {, }]);"
    }
    set database_wires [lsort -unique [lsearch -all -inline -glob [dict values $names] w_*]]

    set ports [lsort -dictionary [dict values $leaf_index]]
    foreach {module file cells outputs wires} [list cone_patch $patch_file $patch_cells $patch_outputs $patch_wires \
                                                    cone_database $database_file $cells $outputs $database_wires] {
        set stream [open $file w]
        dict for {key port} $leaf_index { puts $stream "// $port: $key" }
        puts $stream "module $module ([join [concat $ports [lmap output $outputs {lindex $output 0}]] {, }]);"
        foreach port $ports { puts $stream "  input $port;" }
        foreach output $outputs { puts $stream "  output [lindex $output 0];" }
        foreach wire [lsort -unique $wires] { puts $stream "  wire $wire;" }
        foreach output $outputs { puts $stream "  assign [lindex $output 0] = [lindex $output 1];" }
        foreach cell $cells { puts $stream $cell }
        puts $stream "endmodule"
        close $stream
    }
}

# A database net's driver in cone terms: {port NAME}, {pin BASE PIN}, {gate INST} or {}
proc cone_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_sequential [$inst getMaster]]} {
            return [list pin [base_name [$inst getName]] [[$iterm getMTerm] getName]]
        }
        return [list gate $inst]
    }
    return {}
}

proc database_wire {net names_var} {
    upvar 1 $names_var names
    set driver [cone_driver $net]
    if {[lindex $driver 0] in {port pin}} { return [leaf_port $driver] }
    if {![dict exists $names [$net getId]]} { dict set names [$net getId] w_[expr {[dict size $names] + 1}] }
    return [dict get $names [$net getId]]
}

# WIRES
# A signature of each signal net's wire: its length in entries and a hash of them
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
            continue
        }
        set count [$wire length]
        set hash 0
        for {set i 0} {$i < $count} {incr i} { set hash [expr {($hash * 31 + [$wire getData $i]) & 0xffffffff}] }
        dict set signatures [$net getName] "$count $hash"
    }
    return $signatures
}

proc changed_wires {before after} {
    set changed {}
    dict for {name signature} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend changed $name }
    }
    dict for {name signature} $before {
        if {![dict exists $after $name]} { lappend changed $name }
    }
    return $changed
}

# TIMING THROUGH THE NEW CELLS
# The worst setup at SS and hold at FF of the paths through each new cell's pins
proc report_new_paths {added label} {
    set worst_setup ""
    set worst_hold ""
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            set pin [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach {delay scene} {max slow min fast} {
                set paths [find_timing_paths -scenes $scene -path_delay $delay -through $pin -group_path_count 1]
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} { set worst_setup $slack }
                    if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
                }
            }
        }
    }
    puts [format "func_eco: %s: through the new cells, setup %s ps at SS, hold %s ps at FF" $label \
              [expr {$worst_setup eq "" ? "none" : [format %.1f $worst_setup]}] \
              [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}]]
}

# The least slack of the paths to a pin at one corner
proc endpoint_slack {pin delay scene} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -to $pin -group_path_count 1]
    if {![llength $paths]} { error "func_eco: no $delay path to [get_full_name $pin] at $scene" }
    return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# A delay cell taken out again: its load back on its input net
proc undo_delay_cell {cell} {
    set input ""
    set output ""
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    foreach load [$output getITerms] {
        $load disconnect
        $load connect $input
    }
    odb::dbNet_destroy $output
}

# SIZES
proc drive_value {size} {
    set value [string map {p .} [string trimright $size f]]
    if {[string index $value 0] eq "."} { set value 0$value }
    return $value
}

proc allowed_master {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 0 }
    }
    set cells [get_lib_cells -quiet */$name]
    return [expr {[llength $cells] && ![get_property [lindex $cells 0] dont_use]}]
}

# The next larger allowed drive of a cell's class and flavour, or ""
proc next_drive {name} {
    if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> stem size tail flavour]} { return "" }
    set current [drive_value $size]
    set best ""
    set best_drive 0
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set candidate [$master getName]
            if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(SL|L|R)$} $candidate -> other other_size other_tail other_flavour]} continue
            if {$other ne $stem || $other_tail ne $tail || $other_flavour ne $flavour} continue
            set value [drive_value $other_size]
            if {$value <= $current || ![allowed_master $candidate]} continue
            if {$best eq "" || $value < $best_drive} {
                set best $candidate
                set best_drive $value
            }
        }
    }
    return $best
}

# The largest share of its slew or capacitance limit that a net's pins reach
proc limit_share {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    set share 0
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> limit value] && $limit > 0} {
            set share [expr {max($share, $value / $limit)}]
        }
    }
    return $share
}

# Placement estimates for every net on a new cell, the old nets that they load included
proc estimate_new_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name [dict keys $::new_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets { est::estimate_parasitic_net [sta::find_net $name] }
}
