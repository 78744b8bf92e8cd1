# The platform estimates clock wires at 51 ohm/um, as on M2. The tree is routed on M5 and up,
# where a wire has 19 ohm/um, so the stock estimate would overbuild it.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them far from their
# flops: hold repair then ran out at 5,624 buffers (RSZ-0060). Their clock pins are taken off
# here, and post_cts.tcl hangs each on the nearest ungated leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}
