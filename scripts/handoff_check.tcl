set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)
set kit_lefs $::env(HANDOFF_LEFS)
set corners {slow typ fast}

set failures 0
proc fail {group message} {
    puts "FAIL $group: $message"
    incr ::failures
}

# VIEWS
set files [list $views/$design.gds $views/$design.lef $views/$design.v \
               $views/$design.func.sdc $views/$design.shift.sdc]
foreach corner $corners {
    lappend files $views/${design}_$corner.lib $views/${design}_$corner.spef
}
set present {}
foreach file $files {
    if {![file exists $file]} {
        fail views "$file is missing"
    } elseif {[file size $file] == 0} {
        fail views "$file is empty"
    } else {
        lappend present $file
    }
}
puts "views: [llength $present] of [llength $files] present and not empty"

# A SPEF of another design would read without complaint, with every net unannotated.
foreach corner $corners {
    set spef $views/${design}_$corner.spef
    if {$spef ni $present} continue
    set channel [open $spef]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> name]} {
        fail spef "[file tail $spef] has no *DESIGN line in its header"
    } elseif {$name ne $design} {
        fail spef "[file tail $spef] is the SPEF of $name"
    }
}

# LEF
# The kit's LEF gives no Liberty, so the masters' missing timing is not reported.
suppress_message ORD 2011
foreach lef $kit_lefs {
    if {![file readable $lef]} {
        fail lef "$lef is missing"
        continue
    }
    read_lef $lef
}
set lef_pins {}
set supplies {}
set lef $views/$design.lef
if {$lef in $present} {
    if {[catch {read_lef $lef} message]} {
        fail lef "[file tail $lef] does not read: $message"
    }
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail lef "no macro $design after reading [file tail $lef]"
} else {
    if {[$master getType] ne "BLOCK"} {
        fail lef "$design is of class [$master getType], not BLOCK"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
            continue
        }
        set direction [string map {inout bidirect} [string tolower [$mterm getIoType]]]
        dict set lef_pins [$mterm getName] $direction
    }
    foreach supply {VDD VSS} {
        if {$supply ni $supplies} { fail lef "$design has no supply pin $supply" }
    }
    puts "lef: $design, [dict size $lef_pins] signal pins, supplies [lsort $supplies]"
}

# Every pin by name and direction, both ways.
proc compare_pins {source pins} {
    set mismatches {}
    dict for {name direction} $pins {
        if {![dict exists $::lef_pins $name]} {
            lappend mismatches "$source has $name ($direction), which the LEF lacks"
        } elseif {[dict get $::lef_pins $name] ne $direction} {
            lappend mismatches "$source has $name as $direction, the LEF as [dict get $::lef_pins $name]"
        }
    }
    dict for {name direction} $::lef_pins {
        if {![dict exists $pins $name]} { lappend mismatches "$source lacks $name ($direction) of the LEF" }
    }
    foreach mismatch [lrange $mismatches 0 9] { fail pins $mismatch }
    if {[llength $mismatches] > 10} { fail pins "$source: [expr {[llength $mismatches] - 10}] more" }
    return [llength $mismatches]
}

# NETLIST
set netlist $views/$design.v
if {$netlist in $present && $master ne "NULL"} {
    if {[catch {read_verilog $netlist; link_design $design} message]} {
        fail netlist "[file tail $netlist] does not link: $message"
    } else {
        set ports {}
        foreach port [get_ports *] {
            dict set ports [get_full_name $port] [get_property $port direction]
        }
        set instances [llength [[ord::get_db_block] getInsts]]
        if {![compare_pins [file tail $netlist] $ports]} {
            puts "netlist: $design linked, $instances instances, [dict size $ports] ports as in the LEF"
        }
    }
}

# LIBERTY
# write_timing_model gives the supply ports as plain inputs without arcs, so the LEF's supply
# pins are left out of the Liberty's comparison.
proc libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
    return $found
}

proc liberty_pins {cell} {
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd] || [sta::get_name $port] in $::supplies} continue
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set pins [sta::get_name $member] [get_property $member direction]
            }
            $members finish
        } else {
            dict set pins [sta::get_name $port] [get_property $port direction]
        }
    }
    $ports finish
    return [dict map {name direction} $pins { string map {tristate output} $direction }]
}

foreach corner $corners {
    set liberty $views/${design}_$corner.lib
    if {$liberty ni $present} continue
    set before [libraries]
    if {[catch {read_liberty $liberty} message]} {
        fail liberty "[file tail $liberty] does not read: $message"
        continue
    }
    set added {}
    foreach library [libraries] {
        if {$library ni $before} { lappend added $library }
    }
    if {[llength $added] != 1} {
        fail liberty "[file tail $liberty] gave [llength $added] libraries"
        continue
    }
    set cell [[lindex $added 0] find_liberty_cell $design]
    if {$cell eq "NULL"} {
        fail liberty "[file tail $liberty] has no cell $design"
        continue
    }
    set pins [liberty_pins $cell]
    if {$master ne "NULL" && ![compare_pins [file tail $liberty] $pins]} {
        puts "liberty: [file tail $liberty], [dict size $pins] pins as in the LEF"
    }
}

# VERDICT
if {$failures} {
    puts "FAIL handoff $design: $failures findings"
    exit 1
}
puts "PASS handoff $design"
