# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them far from their
# flops: hold repair then ran out at 5,624 buffers (RSZ-0060). Their clock pins are taken off
# here, and post_cts.tcl hangs each on the nearest ungated leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}
