# SHARED SCAN QUERIES

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Input pins of one name on flops that a net reaches through buffers and inverters
proc flop_pins_below {net pin} {
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq $pin} {
            lappend found $iterm
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[flop_pins_below [$output getNet] $pin] }
            }
        }
    }
    return $found
}

# The driver of a net, looking back through buffers and inverters: {port NAME}, {inst INST} or {}.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq ""} { return {} }
        if {![is_buffer $driver]} { return [list inst $driver] }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
        }
    }
    return {}
}

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set found [source_of $net]
        if {[lindex $found 0] eq "port"} { return [lindex $found 1] }
        if {[lindex $found 0] ne "inst"} { return "" }
        set driver [lindex $found 1]
        if {![regexp {^ICG} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Flops of two-flop synchronizers: a first stage takes an asynchronous port or a register of
# another clock straight through buffers, and a second stage takes a first stage.
proc synchronizer_flops {async_ports} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} { lappend flops $inst }
    }
    set first {}
    foreach flop $flops {
        set found [source_of [[$flop findITerm D] getNet]]
        switch -- [lindex $found 0] {
            port {
                if {[lindex $found 1] in $async_ports} { lappend first $flop }
            }
            inst {
                set driver [lindex $found 1]
                if {[is_flop $driver] && [clock_root $driver] ne [clock_root $flop]} { lappend first $flop }
            }
        }
    }
    set second {}
    foreach flop $flops {
        set found [source_of [[$flop findITerm D] getNet]]
        if {[lindex $found 0] eq "inst" && [lindex $found 1] in $first} { lappend second $flop }
    }
    return [concat $first $second]
}
