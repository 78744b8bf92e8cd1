source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set kept [synchronizer_flops $::env(SCAN_ASYNC_PORTS)]

# SWAP
# Every flop but the synchronizers takes the scan flop of its drive and flavour. Both have QN
# only, so the data polarity is kept. The instance is rebuilt, since swapMaster wants equal pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master]} {
        error "scan: [$inst getName] is $master, which has no scan twin"
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} continue
    if {$inst in $kept} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach inst $kept { puts "scan: kept [$inst getName]" }
