# SCAN REORDER
# Sourced after the tree is built. The chains were stitched by location before the tree
# existed, so neighbours on a chain often hang on different leaves, and every such link needs
# hold buffers in shift. Each chain keeps its flops and its length, and is reordered so that
# flops of one leaf net follow each other, with the leaf groups in the chain's own order.
set block [ord::get_db_block]

# Only the chain's own output port moves with the chain's end. A buffer that reaches that port
# moves only if everything that it drives, through further buffers, leads to the port alone;
# otherwise the search goes on below it. In route 4 every load that reached a port moved, which
# took result_data[75] to another flop; in route 5 a repair buffer that fed both scan_out and the
# edge queue's wd_in[114] moved with the chain's end.
proc only_port {net port} {
    if {$net eq "NULL"} { return 0 }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $port} { return 0 }
        set found 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                if {![only_port [$output getNet] $port]} { return 0 }
                set found 1
            }
        }
    }
    return $found
}

# The pins and ports on or below net that are to follow the chain's end: {iterms bterms}
proc port_moves {net port} {
    set iterms {}
    set bterms {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { lappend bterms $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[only_port [$output getNet] $port]} {
                lappend iterms $iterm
            } else {
                lassign [port_moves [$output getNet] $port] below_iterms below_bterms
                lappend iterms {*}$below_iterms
                lappend bterms {*}$below_bterms
            }
        }
    }
    return [list $iterms $bterms]
}

# The functional loads of a flop's output: every input pin reached through buffers, scan inputs
# and ports aside, by instance and pin name. The reorder must leave them all unchanged.
proc functional_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend loads {*}[functional_loads [$output getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] }
    }
    return [lsort $loads]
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
    set tail_net [[$last findITerm QN] getNet]
    lassign [port_moves $tail_net "scan_out\[$index\]"] tail_loads tail_ports
    if {[llength $tail_loads] + [llength $tail_ports] == 0} { error "scan: chain $index reaches no output" }
    set before [dict create]
    foreach flop $members {
        dict set before [$flop getName] [functional_loads [[$flop findITerm QN] getNet]]
    }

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
    foreach flop $members {
        if {[functional_loads [[$flop findITerm QN] getNet]] ne [dict get $before [$flop getName]]} {
            error "scan: chain $index reorder changed the functional loads of [$flop getName]"
        }
    }
    puts "scan: chain $index reordered over [llength $order] leaf nets, [llength $members] flops"
}
puts "scan: $relinked of $links scan inputs restitched"
