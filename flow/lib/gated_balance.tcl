# GATED BRANCHES AND LEAVES
# Sourced after the tree is built. The tree builder gives the net behind a clock gate a tree of
# its own when the net is named to it, and does not balance that tree with the register tree
# around it: the gate's registers then see the clock earlier than the rest. Each gate whose
# registers' mean arrival at the slow corner lies more than half a buffer's delay before the
# mean of the clock's other registers gets delay buffers at its output, one at a time, until it
# does not. The leaves are then balanced the same way, all but the latest ones delayed towards
# the mean. GATED_BALANCE_CLOCK names the clock.
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

namespace eval gated_balance {
    variable buffer_cell BUFx12f_ASAP7_75t_L
    variable max_buffers 4

    # Arrivals by pin name, read afresh after each change
    variable arrivals {}
    proc measure {} {
        variable arrivals
        set arrivals [dict create]
        foreach pin [all_registers -clock_pins -edge_triggered] {
            dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
        }
    }

    proc arrival {iterm} {
        variable arrivals
        # The database escapes brackets in names, and the timer does not
        set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![dict exists $arrivals $name]} { error "gated_balance: no arrival at $name" }
        set value [dict get $arrivals $name]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "gated_balance: no arrival at $name"
        }
        return $value
    }

    proc mean {iterms} {
        set sum 0.0
        foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
        return [expr {$sum / [llength $iterms]}]
    }

    # GATED_BALANCE_BLOCKS lists the hardened blocks' master, the registers in one copy and its
    # clock latency in ps from its clock pin.
    proc block_target {registers} {
        set sum [expr {[mean $registers] * [llength $registers]}]
        set count [llength $registers]
        if {![info exists ::env(GATED_BALANCE_BLOCKS)]} { return [mean $registers] }
        lassign $::env(GATED_BALANCE_BLOCKS) master block_registers latency
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/clk"]]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "gated_balance: no arrival at [$inst getName]/clk"
            }
            set sum [expr {$sum + $block_registers * ($arrival + $latency)}]
            incr count $block_registers
            puts [format "gated_balance: %s clock pin at %.1f ps, its registers at %.1f ps" [$inst getName] $arrival [expr {$arrival + $latency}]]
        }
        return [expr {$sum / $count}]
    }

    proc run {clock} {
        variable buffer_cell
        variable max_buffers
        set block [ord::get_db_block]
        set gates {}
        foreach inst [$block getInsts] {
            if {[regexp {^ICG} [[$inst getMaster] getName]] && [clock_root $inst] eq $clock} {
                lappend gates $inst
            }
        }
        if {![llength $gates]} { puts "gated_balance: no clock gates on $clock"; return }

        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        measure
        set gated {}
        foreach gate $gates {
            lappend gated {*}[flop_pins_below [[$gate findITerm GCLK] getNet] CLK]
        }
        set gated_ids [lmap iterm $gated {$iterm getId}]
        set free {}
        foreach inst [$block getInsts] {
            if {![is_flop $inst] || [clock_root $inst] ne $clock} continue
            set pin [$inst findITerm CLK]
            if {[$pin getId] ni $gated_ids} { lappend free $pin }
        }
        set target [mean $free]
        puts [format "gated_balance: %d free registers on %s, mean arrival %.1f ps" [llength $free] $clock $target]

        set count 0
        foreach gate $gates {
            set net [[$gate findITerm GCLK] getNet]
            set sinks [flop_pins_below $net CLK]
            if {![llength $sinks]} continue
            set before [mean $sinks]
            set now $before
            # A buffer's delay is taken as 25 ps until the first one is in and measured.
            set step 25.0
            set added 0
            set stem [string map {. _ [ _ ] _} [$gate getName]]
            while {$added < $max_buffers && $target - $now > $step / 2.0} {
                set driven [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
                insert_buffer -net $driven -buffer_cell $buffer_cell \
                    -buffer_name ${stem}_delay_$added -net_name ${stem}_delayed_$added
                estimate_parasitics -placement
                measure
                set later [mean $sinks]
                set step [expr {$later - $now}]
                set now $later
                incr added
                incr count
            }
            puts [format "gated_balance: %s, %d registers, mean %.1f ps, %d buffers, now %.1f ps" \
                      [$gate getName] [llength $sinks] $before $added $now]
        }
        puts "gated_balance: $count delay buffers on $clock"

        # LEAVES
        # A leaf whose registers see the clock more than half a buffer's delay before the target
        # gets delay buffers ahead of it, in two passes. The target is the mean of all the
        # clock's registers, and at a top with hardened blocks the blocks' registers count too,
        # each block's at its clock pin's arrival plus its own latency (block_target).
        set registers [concat $free $gated]
        for {set pass 1} {$pass <= 2} {incr pass} {
            measure
            set arrivals_now [lmap pin $registers {arrival $pin}]
            set target [block_target $registers]
            puts [format "gated_balance: pass %d, %d registers at %.1f to %.1f ps, mean %.1f ps" $pass \
                      [llength $registers] [tcl::mathfunc::min {*}$arrivals_now] [tcl::mathfunc::max {*}$arrivals_now] $target]
            set leaves [dict create]
            foreach pin $registers {
                foreach iterm [[$pin getNet] getITerms] {
                    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                        dict lappend leaves [[$iterm getInst] getName] $pin
                    }
                }
            }
            set delayed 0
            dict for {name pins} $leaves {
                set deficit [expr {$target - [mean $pins]}]
                set needed [expr {min($max_buffers, int(round($deficit / $step)))}]
                if {$deficit <= $step / 2.0 || $needed < 1} continue
                for {set k 0} {$k < $needed} {incr k} {
                    set stem [string map {. _ [ _ ] _} $name]_delay_${pass}_$k
                    insert_buffer -buffer_cell $buffer_cell -buffer_name $stem -net_name ${stem}_net \
                        -load_pins [get_pins [string map {[ \\[ ] \\]} "$name/A"]]
                    incr count
                }
                incr delayed
            }
            estimate_parasitics -placement
            puts "gated_balance: pass $pass delayed $delayed leaves"
        }
        measure
        set arrivals_now [lmap pin $registers {arrival $pin}]
        puts [format "gated_balance: %d registers now at %.1f to %.1f ps, mean %.1f ps, %d delay buffers in all" \
                  [llength $registers] [tcl::mathfunc::min {*}$arrivals_now] [tcl::mathfunc::max {*}$arrivals_now] \
                  [mean $registers] $count]
    }
}

gated_balance::run $::env(GATED_BALANCE_CLOCK)
