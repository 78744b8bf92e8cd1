source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# SRAM CLOCK PINS
# Each SRAM that clock.tcl took off the tree joins the output of the nearest tree buffer that
# drives flops and reaches the clock port through buffers only, so never a gated branch.
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output ""
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL" || [lindex [source_of $input] 0] ne "port"} continue
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && [is_flop [$load getInst]]} {
                lappend leaves [list $inst $output]
                break
            }
        }
    }
    foreach entry $::sram_clock_pins {
        lassign $entry pin old_net
        lassign [[$pin getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best [lindex $leaf 1]; set best_distance $distance }
        }
        if {$best eq ""} { set best $old_net }
        $pin connect $best
        puts "clock: [[$pin getInst] getName] on [$best getName]"
    }
}

# Port delays count from the mean clock arrival, which exists only once the tree is built, so
# the block's own SDC is read again here. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Every link of a scan chain needs a hold buffer or two, which passes the stock limit of 20% of
# the instances before the SRAM inputs are reached.
repair_timing_helper -max_buffer_percent 50
detailed_placement
