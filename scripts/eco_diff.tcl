source [file join [file dirname [info script]] .. flow lib eco_kit_common.tcl]
set kit_dir $::env(KIT_DIR)
set corner [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]

# LIBERTY
set libraries [lsort [glob -nocomplain -directory $kit_dir/lib/NLDM *_${corner}_*.lib *_${corner}_*.lib.gz]]
if {![llength $libraries]} {
    puts "FAIL eco diff: no $corner Liberty under $kit_dir/lib/NLDM (run make -f flow/kit/kit.mk kit-update)"
    exit 1
}
suppress_message STA 1212
foreach library $libraries { read_liberty $library }

# DATABASES
foreach variable {FROZEN_ODB ECO_ODB} {
    if {![file exists $::env($variable)]} {
        puts "FAIL eco diff: no database $::env($variable)"
        exit 1
    }
}
read_db $::env(ECO_ODB)
set eco_block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]
if {[$frozen_block getName] ne [$eco_block getName]} {
    puts "FAIL eco diff: the frozen database holds [$frozen_block getName], the ECO database [$eco_block getName]"
    exit 1
}

# Logic instances by name, with their masters. Physical cells are counted apart, since the
# fill is placed again.
proc instances {block} {
    set found [dict create]
    set physical 0
    foreach inst [$block getInsts] {
        if {[is_physical [$inst getMaster]]} {
            incr physical
            continue
        }
        dict set found [$inst getName] [$inst getMaster]
    }
    return [list $found $physical]
}
lassign [instances $frozen_block] frozen frozen_physical
lassign [instances $eco_block] eco eco_physical
if {![dict size $frozen] || ![dict size $eco]} {
    puts "FAIL eco diff: a database without logic instances"
    exit 1
}

set unknown {}
foreach side [list $frozen $eco] {
    dict for {name master} $side {
        if {![$master isBlock] && [cell_function [$master getName]] eq ""} { lappend unknown [$master getName] }
    }
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    puts "FAIL eco diff: [llength $unknown] masters are not in the $corner Liberty: [lrange $unknown 0 9]"
    exit 1
}

# CHANGES
set added {}
set removed {}
set resized {}
dict for {name master} $eco {
    if {![dict exists $frozen $name]} {
        lappend added [list $name [$master getName]]
    } elseif {[[dict get $frozen $name] getName] ne [$master getName]} {
        lappend resized [list $name [[dict get $frozen $name] getName] [$master getName]]
    }
}
dict for {name master} $frozen {
    if {![dict exists $eco $name]} { lappend removed [list $name [$master getName]] }
}

# Counts by cell type, then every instance by name
proc report {title entries type_of} {
    puts "$title: [llength $entries]"
    set counts [dict create]
    set members [dict create]
    foreach entry $entries {
        set type [apply $type_of $entry]
        dict incr counts $type
        dict lappend members $type [lindex $entry 0]
    }
    foreach type [lsort [dict keys $counts]] {
        puts [format "    %-50s %6d" $type [dict get $counts $type]]
        foreach name [lsort [dict get $members $type]] { puts "        $name" }
    }
}
puts "[$eco_block getName]: [dict size $frozen] logic instances frozen, [dict size $eco] after the ECO\
      ($frozen_physical and $eco_physical physical cells left out)"
report added $added {{entry} { lindex $entry 1 }}
report resized $resized {{entry} { return "[lindex $entry 1] to [lindex $entry 2]" }}
report removed $removed {{entry} { lindex $entry 1 }}

# VERDICT
# Banned cells go to cells of the same function and repair only sizes and buffers, so a resized
# cell keeps its function, and added and removed cells are buffers.
set faults 0
set changed {}
foreach entry $resized {
    lassign $entry name from to
    if {[[[ord::get_db] findMaster $to] isBlock]} continue
    if {[cell_function $from] ne [cell_function $to]} { lappend changed "$name ($from to $to)" }
}
if {[llength $changed]} {
    puts "FAIL eco diff: [llength $changed] resized instances changed function: [lrange $changed 0 9]"
    incr faults
}
foreach {title entries} [list added $added removed $removed] {
    set logic {}
    foreach entry $entries {
        lassign $entry name master
        if {![is_buffer $master]} { lappend logic "$name ($master)" }
    }
    if {[llength $logic]} {
        puts "FAIL eco diff: [llength $logic] $title instances are not buffers: [lrange $logic 0 9]"
        incr faults
    }
}
set differences [frozen_differences [frozen_state $frozen_block] [frozen_state $eco_block]]
if {[llength $differences]} {
    foreach line [lrange $differences 0 19] { puts "    $line" }
    puts "FAIL eco diff: [llength $differences] changes to the outline, pins or macros"
    incr faults
}
if {$faults} { exit 1 }
puts "PASS eco diff: outline, [llength [$eco_block getBTerms]] pins and [llength [lsearch -all [dict keys [frozen_state $eco_block]] {macro *}]] macros unchanged"
