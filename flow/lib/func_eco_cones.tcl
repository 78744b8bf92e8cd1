source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] func_eco_common.tcl]

# PATCHED NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $::env(FUNC_ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

set registers {}
foreach pattern $::env(FUNC_ECO_REGISTERS) {
    set found {}
    foreach inst [$block getInsts] {
        if {[base_name [$inst getName]] eq $pattern} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "func_eco: [llength $found] registers named $pattern in the patched netlist" }
    lappend registers [lindex $found 0]
}

# FAN-IN CONES
# Each cone runs back from a register's D pin to register outputs, macro outputs and input ports,
# which are its leaves. Gates met on the way are copied, tie cells included.
set gates [dict create]
set leaves [dict create]
set pending {}
set entries {}
foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    lappend entries [list [string map {\\ {}} [$inst getName]] [base_name [$inst getName]] [[$inst getMaster] getName] [$net getName]]
    lappend pending $net
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$net getName]
    if {[dict exists $leaves $name]} continue
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "func_eco: net $name of a cone has no driver" }
    if {[lindex $driver 0] eq "port"} {
        dict set leaves $name $driver
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential $master]} {
        dict set leaves $name [list pin [base_name [$inst getName]] [[$driver getMTerm] getName]]
        continue
    }
    dict set leaves $name [list gate [$inst getName]]
    if {[dict exists $gates [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if {[$iterm isInputSignal]} { lappend pending $pin_net }
    }
    dict set gates [$inst getName] [list [$master getName] $pins]
}

# PATCH
# Registers, gates and leaves by the patched netlist's names, read by flow/lib/func_eco.tcl
set stream [open $::env(FUNC_ECO_PATCH) w]
puts $stream "set patch_registers [list $entries]"
puts $stream "set patch_gates [list $gates]"
set outer [dict create]
dict for {name leaf} $leaves {
    if {[lindex $leaf 0] ne "gate"} { dict set outer $name $leaf }
}
puts $stream "set patch_leaves [list $outer]"
close $stream

set counts [dict create]
dict for {name gate} $gates { dict incr counts [lindex $gate 0] }
foreach entry $entries { puts "func_eco: register [lindex $entry 0] ([lindex $entry 2]), D on [lindex $entry 3]" }
puts "func_eco: [dict size $gates] gates in the cones, [dict size $outer] leaves"
dict for {master count} $counts { puts [format "func_eco:     %-28s %3d" $master $count] }
dict for {name leaf} $outer { puts "func_eco: leaf $name: $leaf" }
