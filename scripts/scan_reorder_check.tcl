# SCAN REORDER GUARD, ON A GOOD AND A BAD INPUT
# The reorder after the tree (flow/lib/scan_reorder.tcl) stops with an error if any flop's
# functional loads differ after it. This script shows that guard passing a sound reorder and
# stopping a faulty one, on the top's real database after the tree (CHECK_ODB).
#
# Setup, the same in both modes: the reorder runs once on the database as built (its chains are
# already grouped by leaf net); then one chain whose last leaf group holds two flops or more has
# its last flop moved to its head, with the chain output moved to the new last flop. That leaves
# a chain that the reorder must change at its end.
#   REORDER_MODE=good: the reorder runs again as written. It must restitch the chain, keep every
#     flop's functional loads, and end the chain at its output port.
#   REORDER_MODE=fault: the reorder runs again with port_moves replaced by a faulty one that
#     moves every load of the chain's old end, functional ones too, to the new end. The guard
#     must stop it; the script then exits with the guard's error.
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode $::env(REORDER_MODE)
if {$mode ni {good fault}} { error "REORDER_MODE is $mode, not good or fault" }

source $::env(PROJECT_ROOT)/flow/lib/scan_reorder.tcl

proc chain_members {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set loads [flop_pins_below $net SI]
        if {[llength $loads] != 1} break
        set flop [[lindex $loads 0] getInst]
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $members
}

proc leaf {flop} { return [[[$flop findITerm CLK] getNet] getName] }

# The chain's end reaches its output port, through buffers or directly.
proc ends_at_port {flop index} {
    lassign [port_moves [[$flop findITerm QN] getNet] "scan_out\[$index\]"] iterms bterms
    return [expr {[llength $iterms] + [llength $bterms] > 0}]
}

# CHOOSE A CHAIN
set rc_chosen -1
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set rc_members [chain_members $index]
    if {[llength $rc_members] < 4} continue
    set rc_last [lindex $rc_members end]
    set rc_groups [lsort -unique [lmap flop $rc_members {leaf $flop}]]
    if {[llength $rc_groups] >= 2 && [leaf [lindex $rc_members end-1]] eq [leaf $rc_last]} {
        set rc_chosen $index
        break
    }
}
if {$rc_chosen < 0} { error "no chain with two leaf groups and two flops in its last group" }
set rc_members [chain_members $rc_chosen]
set rc_before [dict create]
foreach flop $rc_members { dict set rc_before [$flop getName] [functional_loads [[$flop findITerm QN] getNet]] }
puts "setup: chain $rc_chosen, [llength $rc_members] flops on [llength [lsort -unique [lmap f $rc_members {leaf $f}]]] leaf nets"

# ROTATE: the last flop moves to the head of the chain
set rc_first [lindex $rc_members 0]
set rc_last [lindex $rc_members end]
set rc_prev [lindex $rc_members end-1]
set rc_head [[$rc_first findITerm SI] getNet]
lassign [port_moves [[$rc_last findITerm QN] getNet] "scan_out\[$rc_chosen\]"] tail_iterms tail_bterms
[$rc_last findITerm SI] disconnect
[$rc_last findITerm SI] connect $rc_head
[$rc_first findITerm SI] disconnect
[$rc_first findITerm SI] connect [[$rc_last findITerm QN] getNet]
foreach iterm $tail_iterms { $iterm disconnect; $iterm connect [[$rc_prev findITerm QN] getNet] }
foreach bterm $tail_bterms { $bterm disconnect; $bterm connect [[$rc_prev findITerm QN] getNet] }
set rc_rotated [chain_members $rc_chosen]
if {[lindex $rc_rotated 0] ne $rc_last || [lindex $rc_rotated end] ne $rc_prev || [llength $rc_rotated] != [llength $rc_members]} {
    error "setup: the rotated chain does not run from [$rc_last getName] to [$rc_prev getName]"
}
if {![ends_at_port $rc_prev $rc_chosen]} { error "setup: the rotated chain does not reach scan_out\[$rc_chosen\]" }
foreach flop $rc_members {
    if {[functional_loads [[$flop findITerm QN] getNet]] ne [dict get $rc_before [$flop getName]]} {
        error "setup: the rotation changed the functional loads of [$flop getName]"
    }
}
puts "setup: [$rc_last getName] moved to the head of chain $rc_chosen"

# REORDER AGAIN
# The reorder runs at global level and sets variables of its own (members, before, last...):
# this script's own carry the prefix rc_.
if {$mode eq "fault"} {
    # The fault: every load of the chain's old end follows the new end.
    proc faulty_port_moves {net port} {
        set iterms {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend iterms $iterm }
        }
        return [list $iterms [$net getBTerms]]
    }
    rename port_moves {}
    rename faulty_port_moves port_moves
    # Sourcing the reorder would define port_moves again: keep the faulty one.
    rename proc tcl_proc
    tcl_proc proc {name arguments body} {
        if {$name eq "port_moves"} return
        uplevel 1 [list tcl_proc $name $arguments $body]
    }
    set failed [catch {source $::env(PROJECT_ROOT)/flow/lib/scan_reorder.tcl} message]
    rename proc {}
    rename tcl_proc proc
    if {!$failed} {
        puts "FAIL reorder guard: a reorder that moves functional loads passed"
        exit 1
    }
    puts "reorder: $message"
    if {![string match "*changed the functional loads*" $message]} {
        puts "FAIL reorder guard: the faulty reorder stopped for another reason"
        exit 1
    }
    puts "reorder guard: the faulty reorder was stopped"
    error $message
}

source $::env(PROJECT_ROOT)/flow/lib/scan_reorder.tcl
set rc_after [chain_members $rc_chosen]
if {[llength $rc_after] != [llength $rc_members]} { error "good: chain $rc_chosen has [llength $rc_after] flops after the reorder" }
if {$rc_after eq $rc_rotated} { error "good: the reorder left chain $rc_chosen as rotated" }
if {![ends_at_port [lindex $rc_after end] $rc_chosen]} { error "good: chain $rc_chosen does not end at its output port" }
foreach flop $rc_members {
    if {[functional_loads [[$flop findITerm QN] getNet]] ne [dict get $rc_before [$flop getName]]} {
        error "good: the reorder changed the functional loads of [$flop getName]"
    }
}
puts "PASS reorder guard: chain $rc_chosen restitched to end at [[lindex $rc_after end] getName], functional loads kept"
