# SCAN REORDER
# Sourced after the tree is built. The chains were stitched by location before the tree
# existed, so neighbours on a chain often hang on different leaves, and every such link needs
# hold buffers in shift. Each chain keeps its flops and its length, and is reordered so that
# flops of one leaf net follow each other, with the leaf groups in the chain's own order.
set block [ord::get_db_block]

# Only the chain's own output port counts. A last flop that also drives a functional output keeps
# that load: moving every load that reached a port took result_data[75] to another flop.
proc reaches_port {net port} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

set links 0
set relinked 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} continue
    set members {}
    set head ""
    while {1} {
        set loads [flop_pins_below $net SI]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "scan: chain $index forks after [llength $members] flops" }
        set flop [[lindex $loads 0] getInst]
        if {$head eq ""} { set head [[$flop findITerm SI] getNet] }
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $members] < 2} continue
    set last [lindex $members end]

    # The chain output, a port or an output buffer, follows the old last flop.
    set tail_loads {}
    set tail_ports {}
    set tail_net [[$last findITerm QN] getNet]
    foreach bterm [$tail_net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} { lappend tail_ports $bterm }
    }
    foreach iterm [$tail_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [reaches_port [$output getNet] "scan_out\[$index\]"]} {
                    lappend tail_loads $iterm
                }
            }
        }
    }
    if {[llength $tail_loads] + [llength $tail_ports] == 0} { error "scan: chain $index reaches no output" }

    # GROUPS
    set order {}
    set groups [dict create]
    foreach flop $members {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $groups $leaf]} { lappend order $leaf }
        dict lappend groups $leaf $flop
        incr links
    }
    set reordered {}
    foreach leaf $order { lappend reordered {*}[dict get $groups $leaf] }

    # STITCH
    set net $head
    foreach flop $reordered {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
            incr relinked
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {[lindex $reordered end] ne $last} {
        foreach iterm $tail_loads { $iterm disconnect; $iterm connect $net }
        foreach bterm $tail_ports { $bterm disconnect; $bterm connect $net }
    }
    puts "scan: chain $index reordered over [llength $order] leaf nets, [llength $members] flops"
}
puts "scan: $relinked of $links scan inputs restitched"
