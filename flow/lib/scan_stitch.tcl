source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A chain output is tied low in the RTL. The tie cell goes once its port is taken.
proc take_output_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            set users [$old getITerms]
            if {[llength $users] == 1 && [regexp {^TIE} [[[[lindex $users 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $users 0] getInst]
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
    }
    $bterm connect $net
}

# The flow buffered its ports before the chains existed, so each chain port gets its buffer here.
set ::port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc buffer_at {name bterm input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::port_buffer $name]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

# GROUPS
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops_by_clock [clock_root $inst] $inst
    }
}

# ORDER AND STITCH
# Flops are taken in a serpentine over bands 5 um tall, and the serpentine is cut into equal
# chains, so each chain covers a compact patch of the block.
set band [expr {5 * $dbu}]
foreach {clock first last} $::env(SCAN_CHAIN_GROUPS) {
    if {![dict exists $flops_by_clock $clock]} { error "scan: no scan flops on $clock" }
    set keyed {}
    foreach flop [dict get $flops_by_clock $clock] {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
        if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $keyed] {
        lappend ordered [lindex $item 2]
    }

    set chains [expr {$last - $first + 1}]
    set count [llength $ordered]
    set length [expr {($count + $chains - 1) / $chains}]
    # Too few chain ports is an RTL matter. The chains are built anyway, so that placement goes
    # on, and the floorplan check fails on their length.
    if {$length > $::env(SCAN_MAX_LENGTH)} {
        puts "scan: WARNING $count flops on $clock need chains of $length, over $::env(SCAN_MAX_LENGTH)"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [expr {$first + $chain}]
        set members [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set net [buffer_at scan_in_buffer_$index [$block findBTerm "scan_in\[$index\]"] [port_net "scan_in\[$index\]"]]
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
                $output connect $net
            }
        }
        set net [buffer_at scan_out_buffer_$index [$block findBTerm "scan_out\[$index\]"] $net]
        take_output_port "scan_out\[$index\]" $net
        puts "scan: chain $index on $clock, [llength $members] flops"
    }
    dict unset flops_by_clock $clock
}

if {[dict size $flops_by_clock]} {
    error "scan: scan flops on clocks with no chain group: [dict keys $flops_by_clock]"
}
