# BRANCH REACH OF THE TREE BUILDER'S NETS
# Sourced after the tree is built and before the branches are balanced. The tree builder joins
# the buffers of one sub-region of its H-tree to the sub-region's branch point however far apart
# they lie, and it buffers by distance only between the branch points. On the stock top from the
# mended RTL, the branch at (80.1, 133.1) um also drove three leaf buffers in the channel between
# the south partitions, 81 to 157 um away, over a net of about 300 um: sign-off's extraction read
# 332 to 353 ps of slew at their inputs against the 320 ps limit, and their registers came out up
# to 66 ps late on the published insertion. The stock repair of clock nets reaches only the net
# of the clock's own pin.
#
# Each net of the built tree whose loads are all buffers, and whose loads more than CLOCK_REACH um
# from its driver (Manhattan) are all leaf buffers (buffers that drive clock pins of registers), gets buffers of
# the branch buffers' master for those far loads. A reach buffer takes its input where its branch
# buffer does, from the branch buffer's own input net, so that its leaves lie as many buffers
# deep as the branch's near leaves, and the balance after the tree gives them delay buffers that
# the port registers' window rounds can take out. Hung below the branch buffer, a reach buffer put
# one stage more ahead of its leaves: on the build of 6affed8 the edge input's leaves behind one
# lay about 20 ps later on the published figure than their neighbours at both corners, with no
# delay buffer above them to remove. The far loads go in groups, each of the
# farthest one left and the far loads within the leaves' cluster size of it, so that loads that
# lie in two directions never share a buffer (the first draft put one buffer at the centre of
# all far loads, 151 um from one of them). A group's buffer stands at its centre, and a lone far
# load's halfway along its wire. The H-tree's own branch nets, whose far loads are branch
# buffers, keep the builder's distance rule, since a buffer ahead of some of their branches would
# unbalance the tree. Nets into registers and the nets that clock.tcl built and marked
# dont_touch are left. The new buffers are legalized with the rest after timing repair.
namespace eval clock_reach {
    variable master BUFx24_ASAP7_75t_L

    # The clock nets that the tree builder made: not those that clock.tcl marked dont_touch.
    proc tree_nets {} {
        set nets {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} { lappend nets $net }
        }
        return $nets
    }

    # A leaf buffer whose net drives no buffer that drives something: a leaf, not a branch.
    proc is_pure_leaf {inst} {
        if {![is_leaf_buffer $inst]} { return 0 }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]
                && [drives_something [$load getInst]]} { return 0 }
        }
        return 1
    }

    # REGISTERS ON A BRANCH NET
    # The tree builder can hang a register's clock pin on the net of a branch buffer that also
    # drives leaf buffers, so the register sees the clock one leaf buffer earlier than the
    # registers of the leaves beside it. The balance after the tree then takes that branch buffer
    # for a leaf and delays it, which delays every leaf below it, and taking those delay
    # buffers out for the leaves leaves the register early. Each register's clock pin on such a
    # net moves to the nearest (Manhattan)
    # leaf buffer that the same net drives, a buffer that drives clock pins and no other
    # buffer, so every register hangs on a leaf. A net that drives registers and branch buffers
    # but no such leaf is reported and left. Returns the number moved.
    proc lift_registers {} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set moved 0
        foreach net [tree_nets] {
            set driver ""
            set registers {}
            set leaves {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[$iterm isInputSignal]} {
                    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                        lappend registers $iterm
                    } elseif {[is_pure_leaf $inst]} {
                        lappend leaves $inst
                    }
                }
            }
            if {$driver eq "" || ![string match clkbuf* [$driver getName]] || ![llength $registers]} continue
            if {![llength $leaves]} {
                # A net with no buffer load at all is a leaf; one with branch buffers only is reported.
                set buffers 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [drives_something [$iterm getInst]]
                        && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers }
                }
                if {$buffers} {
                    puts "clock_reach: [$net getName] drives [llength $registers] registers and $buffers branch buffers but no leaf buffer, left"
                }
                continue
            }
            foreach iterm $registers {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                set best ""
                set best_distance -1
                foreach leaf $leaves {
                    lassign [$leaf getLocation] lx ly
                    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
                    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
                }
                set target [[$best findITerm Y] getNet]
                if {$target eq "NULL"} { error "clock_reach: leaf buffer [$best getName] has no output net" }
                $iterm disconnect
                $iterm connect $target
                puts [format "clock_reach: register %s moved from %s (%s) to %s (%s), %.1f um from its driver" \
                          [$inst getName] [$net getName] [$driver getName] [$target getName] [$best getName] \
                          [expr {$best_distance / double($dbu)}]]
                incr moved
            }
        }
        puts "clock_reach: $moved registers moved from branch nets onto leaves"
        return $moved
    }

    # A leaf buffer drives a register's or a clock gate's clock pin (CLK). The builder's dummy
    # loads take a branch buffer's output too, so a load that is not a buffer does not make one.
    proc is_leaf_buffer {inst} {
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { return 0 }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { return 1 }
            }
        }
        return 0
    }

    proc drives_something {inst} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
        }
        return 0
    }

    proc run {reach_um group_um} {
        variable master
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set reach [expr {$reach_um * $dbu}]
        set group_size [expr {$group_um * $dbu}]
        set buffer [[ord::get_db] findMaster $master]
        if {$buffer eq "NULL"} { error "clock_reach: no master $master" }
        set count 0
        foreach net [tree_nets] {
            set driver ""
            set loads {}
            set leaf 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver $inst
                } elseif {[$iterm isInputSignal]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} { set leaf 1 }
                    # The builder's dummy loads drive nothing and need no reach.
                    if {[drives_something $inst]} { lappend loads $iterm }
                }
            }
            if {$driver eq "" || $leaf || ![llength $loads]} continue
            if {![string match clkbuf* [$driver getName]]} continue
            lassign [$driver getLocation] dx dy
            set far {}
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] x y
                if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far $iterm }
            }
            if {![llength $far]} continue
            set branch {}
            foreach iterm $far {
                if {![is_leaf_buffer [$iterm getInst]]} { lappend branch [[$iterm getInst] getName] }
            }
            if {[llength $branch]} {
                puts "clock_reach: [$net getName] reaches branch buffers beyond $reach_um um ([join $branch]), left to the builder's distance rule"
                continue
            }
            # The far loads in groups: the farthest left and every far load within the leaves'
            # cluster size of it, so that loads in two directions never share a buffer.
            while {[llength $far]} {
                set seed ""
                set seed_distance -1
                foreach iterm $far {
                    lassign [[$iterm getInst] getLocation] x y
                    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                    if {$distance > $seed_distance} { set seed $iterm; set seed_distance $distance }
                }
                lassign [[$seed getInst] getLocation] sx sy
                set group {}
                set rest {}
                foreach iterm $far {
                    lassign [[$iterm getInst] getLocation] x y
                    if {abs($x - $sx) + abs($y - $sy) <= $group_size} { lappend group $iterm } else { lappend rest $iterm }
                }
                set far $rest
                set sum_x 0
                set sum_y 0
                foreach iterm $group {
                    lassign [[$iterm getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                # A lone far leaf buffer gets a repeater halfway along its wire.
                if {[llength $group] == 1} {
                    set x [expr {($x + $dx) / 2}]
                    set y [expr {($y + $dy) / 2}]
                }
                set name clkreach_$count
                set inst [odb::dbInst_create $block $buffer ${name}_buffer]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set input [[$driver findITerm A] getNet]
                if {$input eq "NULL"} { error "clock_reach: [$driver getName] has no input net" }
                [$inst findITerm A] connect $input
                set output [odb::dbNet_create $block $name]
                $output setSigType CLOCK
                [$inst findITerm Y] connect $output
                set names {}
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $output
                    lappend names [[$iterm getInst] getName]
                }
                puts [format "clock_reach: %s from %s at (%.1f, %.1f): %d loads beyond %s um moved to %s at (%.1f, %.1f): %s" \
                          [$net getName] [$driver getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
                          [llength $group] $reach_um $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $names]]
                incr count
            }
        }
        puts "clock_reach: $count buffers added for loads beyond $reach_um um"
        return $count
    }
}
