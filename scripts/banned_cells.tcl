set kit_dir $::env(KIT_DIR)
set corner [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]

# UPDATED LIBERTY
# One corner is enough, since the kit update marks the same cells in every corner.
set libraries [lsort [glob -nocomplain -directory $kit_dir/lib/NLDM *_${corner}_*.lib *_${corner}_*.lib.gz]]
if {[llength $libraries] == 0} {
    puts "FAIL banned cells: no $corner Liberty under $kit_dir/lib/NLDM (run make -f flow/kit/kit.mk kit-update)"
    exit 1
}
# The kit's SIMPLE files put timing groups on output ports, which OpenSTA warns of on every read.
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
set marked 0
foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} { incr marked }
}
if {$marked == 0} {
    puts "FAIL banned cells: the [llength $libraries] Liberty files under $kit_dir mark no cell dont_use"
    exit 1
}

if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL banned cells: no database $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# INSTANCES
# SRAMs, hardened partitions and the fill, decap and tap cells have no cell Liberty. Every other
# master must be found in the updated Liberty, or the count would miss it.
set counts [dict create]
set members [dict create]
set unknown {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    incr cells
    dict incr counts [$master getName]
    dict lappend members [$master getName] [$inst getName]
}
set banned [dict create]
dict for {name count} $counts {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
        lappend unknown "$name ($count)"
    } elseif {[get_property [lindex $cell 0] dont_use]} {
        dict set banned $name $count
    }
}
if {[llength $unknown]} {
    puts "FAIL banned cells: [llength $unknown] masters of [$block getName] are not in the $corner Liberty"
    foreach item [lrange $unknown 0 19] { puts "    $item" }
    exit 1
}
if {$cells == 0} {
    puts "FAIL banned cells: no standard cells in $::env(CHECK_ODB)"
    exit 1
}

# VERDICT
set xp33 0
set sequential 0
foreach name [lsort [dict keys $banned]] {
    set count [dict get $banned $name]
    if {[string match *xp33* $name]} {
        incr xp33 $count
    } else {
        incr sequential $count
    }
    puts [format "    %-28s %6d" $name $count]
    foreach inst [lrange [lsort [dict get $members $name]] 0 9] { puts "        $inst" }
}
set total [expr {$xp33 + $sequential}]
puts "banned cells in [$block getName]: $total of $cells instances ($xp33 xp33, $sequential SLVT sequential),\
      $marked cells marked in [llength $libraries] $corner Liberty files"
if {$total > 0} {
    puts "FAIL banned cells: $total [expr {$total == 1 ? "instance" : "instances"}]"
    exit 1
}
puts "PASS banned cells"
