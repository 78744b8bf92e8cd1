set limit 28.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CELLS
# Every standard cell of the netlist counts, tie and clock cells included. Fill, decap, tap and
# endcap cells carry no logic and are left out, and so are the SRAMs and hardened partitions.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}
if {[llength $unknown]} {
    puts "FAIL SLVT share: [llength $unknown] cells of no known flavour"
    foreach item [lrange $unknown 0 19] { puts "    $item" }
    exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL SLVT share: no standard cells in $::env(CHECK_ODB)"
    exit 1
}

# VERDICT
dict for {flavour count} $counts {
    puts [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share of %s: %d of %d cells, %.1f%% (limit %.0f%%)" \
    [$block getName] [dict get $counts SL] $total $share $limit]
if {$share > $limit} {
    puts "FAIL SLVT share"
    exit 1
}
puts "PASS SLVT share"
