# PORT REGISTERS' CLOCK WINDOW: THE SWAPS ON THE ROUTED TOP
# Run through ORFS 'run' on the routed top. Each line of CLOCK_WINDOW_SWAPS ("instance master",
# chosen by flow/lib/clock_window.py) becomes a swapMaster to a twin of another flavour. A twin
# must have the same size and the same pin shapes, so that the wires and the placement stay; the
# stage stops on any that does not. The result is 6_1_fill.odb, from which 'do-6_report' and
# 'do-gds' write the final views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set handle [open $::env(CLOCK_WINDOW_SWAPS)]
set swapped 0
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_window: no instance $name" }
    set old [$inst getMaster]
    set new [$db findMaster $target]
    if {$new eq "NULL"} { error "clock_window: no master $target" }
    if {[$old getName] eq $target} continue
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
        [pin_shapes $old] ne [pin_shapes $new]} {
        error "clock_window: $target is no twin of [$old getName] at $name"
    }
    if {![$inst swapMaster $new]} { error "clock_window: swapMaster failed at $name" }
    puts "clock_window: $name [$old getName] to $target"
    incr swapped
}
close $handle
puts "clock_window: $swapped cells swapped"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
