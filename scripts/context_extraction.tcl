set step $::env(CONTEXT_STEP)
set odb $::env(CONTEXT_ODB)
set out $::env(CONTEXT_OUT)
set orients $::env(CONTEXT_ORIENTS)

if {$step ni {extract SS FF}} { error "CONTEXT_STEP is '$step', not extract, SS or FF" }
if {![file readable $odb]} {
    puts "FAIL context $step: $odb is missing"
    exit 1
}
foreach orient $orients {
    if {$orient ni {R0 MX MY R180}} { error "orientation '$orient' is not R0, MX, MY or R180" }
}

if {$step eq "extract"} {
    read_db $odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # TOP STRAPS OVER A PARTITION
    # The pattern is read from the partition grid of the top's grid script, so that it follows any
    # change there. pdngen centres the VSS strap of each pair on the offset, the VDD strap one
    # width and spacing further, and repeats the pair at the pitch for as long as it fits inside
    # the outline. Every strap is drawn over the whole outline, which is slightly more than
    # pdngen draws where it trims a strap end beyond the last via.
    set grid [read [open $::env(CONTEXT_GRID)]]
    set straps {}
    foreach layer {M7 M8} {
        if {![regexp -line "^add_pdn_stripe -grid partitions -layer $layer (.*)$" $grid -> options]} {
            puts "FAIL context extract: no $layer stripe in the partitions grid of $::env(CONTEXT_GRID)"
            exit 1
        }
        set options [dict create {*}$options]
        foreach option {-width -spacing -pitch -offset} {
            if {![dict exists $options $option]} {
                puts "FAIL context extract: the $layer stripe of the partitions grid has no $option"
                exit 1
            }
        }
        set width [dict get $options -width]
        set spacing [dict get $options -spacing]
        set pitch [dict get $options -pitch]
        set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
        set extent [expr {double($vertical ? [$die dx] : [$die dy]) / $dbu}]
        set pairs 0
        for {set start [dict get $options -offset]} {$start + 1.5 * $width + $spacing <= $extent} {set start [expr {$start + $pitch}]} {
            dict lappend straps $layer [list VSS $start $width] [list VDD [expr {$start + $width + $spacing}] $width]
            incr pairs
        }
        puts [format "context: %s straps %.3f um wide, %d pairs at %.2f um pitch from %.3f um" \
            $layer $width $pairs $pitch [dict get $options -offset]]
        if {!$pairs} {
            puts "FAIL context extract: no $layer strap of the partitions grid falls inside the outline"
            exit 1
        }
    }

    # MODEL
    # Extraction as sign-off runs it, one corner of the platform's rules with default settings
    define_process_corner -ext_model_index 0 X

    # Nets with a wire segment on M6, found from the routing itself
    set m6 [$tech findLayer M6]
    set m6_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set layer ""
        set points 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
                set points 0
            } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [$decoder getLayer]
                set points 1
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                incr points
                if {$points >= 2 && $layer eq $m6} {
                    lappend m6_nets $net
                    break
                }
            }
        }
    }
    if {![llength $m6_nets]} {
        puts "FAIL context extract: no net of [$block getName] has an M6 wire"
        exit 1
    }

    # Each run writes its SPEF and returns every signal net's capacitance (fF, coupling included).
    proc extract {spef} {
        extract_parasitics -ext_model_file $::env(CONTEXT_RULES)
        write_spef $spef
        set capacitances {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            dict set capacitances [$net getName] [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
        }
        return $capacitances
    }

    proc total {capacitances names} {
        set sum 0.0
        foreach name $names { set sum [expr {$sum + [dict get $capacitances $name]}] }
        return $sum
    }

    # OWN EXTRACTION
    set plain [extract $out/plain.spef]
    set m6_names [lmap net $m6_nets { $net getName }]
    set all_names [dict keys $plain]

    # EXTRACTION UNDER THE STRAPS
    # The straps go into this session's copy of the database only, one orientation at a time. The
    # vertical straps are mirrored in a copy placed MY or R180, the horizontal ones in MX or R180.
    set failed 0
    set rows {}
    foreach orient $orients {
        set added {}
        dict for {layer pattern} $straps {
            set tech_layer [$tech findLayer $layer]
            set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
            set mirrored [expr {$vertical ? $orient in {MY R180} : $orient in {MX R180}}]
            set origin [expr {$vertical ? [$die xMin] : [$die yMin]}]
            set span [expr {$vertical ? [$die dx] : [$die dy]}]
            foreach strap $pattern {
                lassign $strap net_name centre width
                set low [expr {round(($centre - $width / 2) * $dbu)}]
                set high [expr {round(($centre + $width / 2) * $dbu)}]
                if {$mirrored} { lassign [list [expr {$span - $high}] [expr {$span - $low}]] low high }
                incr low $origin
                incr high $origin
                set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
                if {$vertical} {
                    odb::dbSBox_create $swire $tech_layer $low [$die yMin] $high [$die yMax] STRIPE
                } else {
                    odb::dbSBox_create $swire $tech_layer [$die xMin] $low [$die xMax] $high STRIPE
                }
                lappend added $swire
            }
        }
        set context [extract $out/straps_$orient.spef]
        foreach swire $added { odb::dbSWire_destroy $swire }

        set largest 0.0
        set largest_net ""
        foreach name $m6_names {
            set change [expr {[dict get $context $name] - [dict get $plain $name]}]
            if {abs($change) > abs($largest)} {
                set largest $change
                set largest_net $name
            }
        }
        set before [total $plain $m6_names]
        set after [total $context $m6_names]
        set all_before [total $plain $all_names]
        set all_after [total $context $all_names]
        lappend rows [format "%-5s %5d %9.1f %9.1f %+7.2f%% %+8.3f %+9.1f %s" $orient [llength $m6_names] \
            $before $after [expr {100 * ($after - $before) / $before}] $largest [expr {$all_after - $all_before}] $largest_net]

        # A strap pattern that changes nothing was not seen by the extraction.
        if {$largest == 0.0} {
            puts "FAIL context extract $orient: the straps changed no M6 net, so the extraction did not see them"
            set failed 1
        }
    }

    # CAPACITANCE
    puts "context capacitance of nets with M6 wires (fF), and of every signal net"
    puts "orient  nets     plain    straps  change  largest all nets  on net"
    foreach row $rows { puts $row }
    if {$failed} { exit 1 }
    puts "context extract: [expr {[llength $orients] + 1}] SPEFs in $out"
    exit 0
}

# TIMING
set corner $step
set sdc $::env(CONTEXT_SDC)
set spefs [dict create plain $out/plain.spef]
foreach orient $orients { dict set spefs $orient $out/straps_$orient.spef }
foreach file [concat [dict values $spefs] [list $sdc]] {
    if {![file readable $file]} {
        puts "FAIL context $corner: $file is missing"
        exit 1
    }
}

# LIBRARIES
source [file dirname [info script]]/kit_libraries.tcl
read_kit_libraries $corner {fakeram_256x64 fakeram_256x128}
read_db $odb

# CONSTRAINTS
# The SDC takes its port reference from the propagated tree, so it is read after the partition's
# own parasitics and then that SPEF is read again for the loads it sets. The reference register
# stays the same for every SPEF below and only its arrival moves.
read_spef [dict get $spefs plain]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Setup is judged at SS and hold at FF.
set side [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

# The worst slack at each endpoint over its path groups, in ps
proc endpoint_slacks {side} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    return $slacks
}

# SPEF CONTENTS
# A SPEF read over another keeps the earlier parasitics on every net that it does not name, so a
# SPEF cut short would quietly time those nets without the straps. Each must name exactly the nets
# of the plain extraction, of this design.
set design [[ord::get_db_block] getName]
dict for {name spef} $spefs {
    set text [read [open $spef]]
    if {![regexp -line {^\*DESIGN "([^"]*)"} $text -> named] || $named ne $design} {
        puts "FAIL context $corner: [file tail $spef] is not a SPEF of $design"
        exit 1
    }
    set nets [lsort [lmap {line net} [regexp -all -inline -line {^\*D_NET (\S+)} $text] { set net }]]
    if {$name eq "plain"} {
        set plain_nets $nets
    } elseif {$nets ne $plain_nets} {
        puts "FAIL context $corner: [file tail $spef] names [llength $nets] nets, the plain extraction [llength $plain_nets]"
        exit 1
    }
}
unset text
if {![llength $plain_nets]} {
    puts "FAIL context $corner: the plain SPEF names no net"
    exit 1
}

# SLACK UNDER EACH CONTEXT
set results {}
dict for {name spef} $spefs {
    read_spef $spef
    set slacks [endpoint_slacks $side]
    if {![dict size $slacks]} {
        puts "FAIL context $corner: no constrained endpoint with $spef"
        exit 1
    }
    dict set results $name [list [worst_slack -$side] [total_negative_slack -$side] $slacks]
}

# COMPARISON
# Endpoints are matched by name, and each must be timed under every SPEF.
lassign [dict get $results plain] plain_worst plain_total plain_slacks
puts [format "context %s %s (ps)  %9s %9s %9s %9s  %s" $corner $check WNS TNS "largest" endpoints "at endpoint"]
puts [format "%-22s %9.1f %9.1f %9s %9d" plain $plain_worst $plain_total - [dict size $plain_slacks]]
set largest 0.0
set largest_where ""
foreach orient $orients {
    lassign [dict get $results $orient] worst total slacks
    if {[lsort [dict keys $slacks]] ne [lsort [dict keys $plain_slacks]]} {
        puts "FAIL context $corner: the endpoints under the $orient straps are not those of the plain extraction"
        exit 1
    }
    set move 0.0
    set move_pin ""
    dict for {pin slack} $slacks {
        set change [expr {$slack - [dict get $plain_slacks $pin]}]
        if {abs($change) > abs($move)} {
            set move $change
            set move_pin $pin
        }
    }
    puts [format "%-22s %9.1f %9.1f %+9.2f %9d  %s" "straps $orient" $worst $total $move [dict size $slacks] $move_pin]
    if {abs($move) > abs($largest)} {
        set largest $move
        set largest_where "$orient at $move_pin"
    }
}

# Every endpoint's slack under each SPEF, for flat timing to take up
set table [open $out/$corner.tsv w]
puts $table [join [concat endpoint [dict keys $results]] \t]
foreach pin [lsort [dict keys $plain_slacks]] {
    puts $table [join [concat [list $pin] [lmap {name result} $results { format %.2f [dict get [lindex $result 2] $pin] }]] \t]
}
close $table

# VERDICT
set limit 3.0                                    ;# ps, the largest move that flat timing may leave out
set size [format %.2f [expr {abs($largest)}]]
if {$size > $limit} {
    puts "context $corner $check: straps move slack by $size ps ($largest_where), over $limit ps, so flat timing takes the SPEFs with the straps"
    exit 0
}
puts "PASS context $corner $check: straps move slack by at most $size ps ($largest_where), limit $limit ps"
