# Run through ORFS 'run', which provides the corners, libraries and results folder.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

# CONSTRAINTS
# The block's own SDC is read again, not the copy that the flow wrote, so that a name which
# matches nothing is reported against the file that holds it.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $messages]
if {$unmatched} {
    puts "GATE FAIL constraints: $unmatched names match nothing"
    incr failures
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [utl::teeStringEnd]
if {[regexp {unconstrained endpoint|no clock|combinational loop} $report]} {
    puts "GATE FAIL timing setup: see check_setup above"
    incr failures
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "GATE FAIL macro $name is not fixed"; incr failures }
    if {[$inst getOrient] ni {R0 MX MY R180}} { puts "GATE FAIL macro $name is turned to [$inst getOrient]"; incr failures }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "GATE FAIL macro $name leaves the die"; incr failures
    }
    foreach other $placed_macros {
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            puts "GATE FAIL macro $name overlaps [$other getName]"; incr failures
        }
    }
    lappend placed_macros $inst
}

# SUPPLIES
# Buffers that the timing-driven placer added have no supply yet. The rules that pdn.tcl stored
# are applied first, so only a pin that no rule covers is reported.
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 10} { puts "GATE FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open
        }
    }
}
if {$open} { incr failures }
foreach net {VDD VSS} {
    # Cells are not yet on rows, so only fixed instances are checked against the grid.
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "GATE FAIL grid $net: $message"
        incr failures
    }
}

puts [expr {$failures ? "GATE FAIL ($failures)" : "GATE PASS"}]
exit [expr {$failures ? 1 : 0}]
