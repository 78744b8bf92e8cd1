# PRE_GLOBAL_ROUTE_TCL of the top.
# The stock repair after global routing stopped in its hold pass on a buffer that its setup pass
# had just removed (DRT-9419, "Inst place5935 not found in insts_set_", route 4), so route 4 went
# without that repair and reached sign-off with 145 slew faults and hold misses. The setup pass
# here keeps every buffer, and the rest of the repair is the stock one.
set ::env(SKIP_BUFFER_REMOVAL) 1

# M7 OVER THE PARTITIONS
# M7 over a partition carries its supply straps, and over the SW copy a 3 um corridor stays open
# above the clock port for the clock's entry. No other top signal may run there, because the
# partition's own extraction sees no wire above its M6. The blockage comes only now, since
# pdngen leaves out every strap under one.
set keepout_block [ord::get_db_block]
set keepout_dbu [$keepout_block getDbUnitsPerMicron]
set clock_box [[lindex [[$keepout_block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
foreach inst [$keepout_block getInsts] {
    if {[[$inst getMaster] getName] ne "voxel_partition"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set corridor [expr {$x0 <= $clock_x && $clock_x < [$box xMax] && [$box yMin] == 0}]
    if {$corridor} { set x0 [expr {$clock_x + int(1.5 * $keepout_dbu)}] }
    odb::dbObstruction_create $keepout_block [[ord::get_db_tech] findLayer M7] $x0 [$box yMin] [$box xMax] [$box yMax]
    puts "pre_grt: M7 blocked over [$inst getName][expr {$corridor ? ", but for the trunk's corridor" : ""}]"
}
