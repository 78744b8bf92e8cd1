source [file join [file dirname [info script]] eco_kit_common.tcl]
set kit_dir $::env(KIT_DIR)

# LIBERTY
set libraries [lsort [glob -nocomplain -directory $kit_dir/lib/NLDM *_SS_*.lib *_SS_*.lib.gz]]
if {![llength $libraries]} {
    puts "FAIL func_eco diff: no SS Liberty under $kit_dir/lib/NLDM"
    exit 1
}
suppress_message STA 1212
foreach library $libraries { read_liberty $library }

# DATABASES AND THE ECO'S RECORD
foreach variable {START_ODB ECO_ODB FUNC_ECO_ADDED FUNC_ECO_REMOVED FUNC_ECO_FILLERS} {
    if {![file exists $::env($variable)]} {
        puts "FAIL func_eco diff: no file $::env($variable)"
        exit 1
    }
}
proc first_words {file} {
    set stream [open $file]
    set words [lmap line [split [read $stream] "\n"] {expr {$line eq "" ? [continue] : [lindex [split $line " "] 0]}}]
    close $stream
    return $words
}
set listed_added [first_words $::env(FUNC_ECO_ADDED)]
set listed_removed [first_words $::env(FUNC_ECO_REMOVED)]
set listed_fillers [first_words $::env(FUNC_ECO_FILLERS)]

read_db $::env(ECO_ODB)
set eco_block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]

# Every instance by name, with its master and whether it is fill, taps or end caps
proc instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [is_physical [$inst getMaster]] [$inst getMaster]]
    }
    return $found
}
set start [instances $start_block]
set eco [instances $eco_block]

set added {}
set resized {}
set removed {}
set fill_added 0
set fill_removed {}
dict for {name entry} $eco {
    lassign $entry master physical
    if {![dict exists $start $name]} {
        if {$physical} { incr fill_added } else { lappend added [list $name $master] }
    } elseif {[lindex [dict get $start $name] 0] ne $master} {
        if {$physical && [lindex [dict get $start $name] 1]} {
            lappend fill_removed [list $name [lindex [dict get $start $name] 0]]
            incr fill_added
        } else {
            lappend resized [list $name [lindex [dict get $start $name] 0] $master]
        }
    }
}
dict for {name entry} $start {
    lassign $entry master physical
    if {[dict exists $eco $name]} continue
    if {$physical} { lappend fill_removed [list $name $master] } else { lappend removed [list $name $master] }
}

# REPORT
# Counts by cell type, then every instance by name
proc report {title entries type_of} {
    puts "$title: [llength $entries]"
    set members [dict create]
    foreach entry $entries { dict lappend members [apply $type_of $entry] [lindex $entry 0] }
    foreach type [lsort [dict keys $members]] {
        puts [format "    %-50s %6d" $type [llength [dict get $members $type]]]
        foreach name [lsort [dict get $members $type]] { puts "        $name" }
    }
}
puts "[$eco_block getName]: [dict size $start] instances before the ECO, [dict size $eco] after"
report added $added {{entry} { lindex $entry 1 }}
report resized $resized {{entry} { return "[lindex $entry 1] to [lindex $entry 2]" }}
report removed $removed {{entry} { lindex $entry 1 }}
report "fill removed" $fill_removed {{entry} { lindex $entry 1 }}
puts "fill added: $fill_added"

# VERDICT
# The database holds exactly the ECO's own record: the cells that it created, the gates that it
# swept, and fill taken out only where its record says. No other cell changes master, and no tap
# or end cap goes.
set faults {}
set unlisted [lsearch -all -inline -not -regexp [lmap entry $added {expr {[lindex $entry 0] in $listed_added ? "" : [lindex $entry 0]}}] {^$}]
if {[llength $unlisted]} { lappend faults "[llength $unlisted] added instances are not in the ECO's record: [lrange $unlisted 0 9]" }
set missing [lsearch -all -inline -not -regexp [lmap name $listed_added {expr {[dict exists $eco $name] ? "" : $name}}] {^$}]
if {[llength $missing]} { lappend faults "[llength $missing] instances of the ECO's record are missing: [lrange $missing 0 9]" }
set unlisted [lsearch -all -inline -not -regexp [lmap entry $removed {expr {[lindex $entry 0] in $listed_removed ? "" : [lindex $entry 0]}}] {^$}]
if {[llength $unlisted]} { lappend faults "[llength $unlisted] removed instances are not in the ECO's record: [lrange $unlisted 0 9]" }
if {[llength $resized]} { lappend faults "[llength $resized] instances changed master: [lrange $resized 0 4]" }
set bad_fill {}
foreach entry $fill_removed {
    lassign $entry name master
    if {[[[ord::get_db] findMaster $master] getType] ne "CORE_SPACER" || $name ni $listed_fillers} { lappend bad_fill "$name ($master)" }
}
if {[llength $bad_fill]} { lappend faults "[llength $bad_fill] physical cells removed that are no fill of the ECO's record: [lrange $bad_fill 0 9]" }
set differences [frozen_differences [frozen_state $start_block] [frozen_state $eco_block]]
foreach line [lrange $differences 0 19] { puts "    $line" }
if {[llength $differences]} { lappend faults "[llength $differences] changes to the outline, pins or macros" }

foreach fault $faults { puts "FAIL func_eco diff: $fault" }
if {[llength $faults]} { exit 1 }
puts "PASS func_eco diff: [llength $added] added, [llength $resized] resized, [llength $removed] removed,\
      [llength $fill_removed] fill cells removed; outline, [llength [$eco_block getBTerms]] pins and macros unchanged"
