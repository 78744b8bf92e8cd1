set target 54.0
set margin 2.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# AREAS
# Standard cells, taps and macros count. Fill and decap cells only take up what is left, so they
# are left out.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || [dict get $areas cells] <= 0} {
    puts "FAIL utilization: no core area or no cells in $::env(CHECK_ODB)"
    exit 1
}

# VERDICT
set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
dict for {kind area} $areas { puts [format "%-6s %9.1f um2" $kind [expr {$area / $square}]] }
puts [format "core   %9.1f um2" [expr {$core_area / $square}]]
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization of %s: %.1f%% (target %.0f%% +/- %.0f)" [$block getName] $utilization $target $margin]
if {abs($utilization - $target) > $margin} {
    puts "FAIL utilization"
    exit 1
}
puts "PASS utilization"
