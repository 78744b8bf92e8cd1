source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# SRAM CLOCK PINS
# Each SRAM that clock.tcl took off the tree gets a buffer of its own beside its clock pin, fed
# from the input of the nearest tree buffer that drives flops and reaches the clock port through
# buffers only from the SRAM's own clock port, so never a gated branch. On a leaf net itself, the long wire to the pin made the
# SRAMs 100 ps later than their flops, and hold repair at their inputs took 5,000 buffers.
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    set block [ord::get_db_block]
    set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL" || [lindex [source_of $input] 0] ne "port"} continue
        set root [lindex [source_of $input] 1]
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [is_flop [$load getInst]]} {
                lappend leaves [list $inst $input $root]
                break
            }
        }
    }
    set index 0
    foreach entry $::sram_clock_pins {
        lassign $entry pin old_net
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        set clock [lindex [source_of $old_net] 1]
        foreach leaf $leaves {
            if {[lindex $leaf 2] ne $clock} continue
            lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best [lindex $leaf 1]; set best_distance $distance }
        }
        if {$best eq ""} { error "clock: no register tree leaf for [[$pin getInst] getName]" }
        set name clkbuf_sram_$index
        set buffer [odb::dbInst_create $block $sram_buffer $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        set net [odb::dbNet_create $block clk_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        puts "clock: [[$pin getInst] getName] on [$net getName] from [$best getName]"
        incr index
    }
}

source $::env(PROJECT_ROOT)/flow/lib/scan_reorder.tcl

# Port delays count from the mean clock arrival, which exists only once the tree is built, so
# the block's own SDC is read again here. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Every link of a scan chain needs a hold buffer or two, which passes the stock limit of 20% of
# the instances before the SRAM inputs are reached.
repair_timing_helper -max_buffer_percent 50
detailed_placement
