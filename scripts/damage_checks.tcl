set source $::env(DAMAGE_SOURCE)
set target $::env(DAMAGE_TARGET)

switch $::env(DAMAGE_KIND) {
    slvt {
        # Every RVT logic cell becomes its SLVT twin, as a repair free to pick any flavour would leave it.
        read_db $source
        set db [ord::get_db]
        set swapped 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
            set master [$db findMaster $twin]
            if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
        }
        if {$swapped == 0} { error "no RVT cell to swap in $source" }
        puts "damage: $swapped RVT cells swapped to SLVT"
        write_db $target
    }
    sram {
        # The template store is removed, which leaves a hole of 1,404 um2 in the core.
        read_db $source
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
            puts "damage: [$inst getName] removed"
            odb::dbInst_destroy $inst
            incr removed
        }
        if {$removed == 0} { error "no fakeram_256x128 in $source" }
        write_db $target
    }
    clock {
        # The first branch of the register tree below the root, and every buffer beneath it, become
        # hold buffers. The parasitics still fit, because the pins and nets stay the same, and a
        # quarter of the flops then see a clock several hundred picoseconds late.
        set text [read [open $source]]
        set pattern {BUFx\w+_ASAP7_75t_\w+(\s+(\S+)\s*\(\s*\.A\(([^()]+)\),\s*\.Y\(([^()]+)\)\);)}
        set buffers [regexp -all -inline $pattern $text]
        set branch ""
        foreach {match rest name input output} $buffers {
            if {[regexp {^clkbuf_[1-9]\d*_\S+_regs$} $name]} {
                set branch $name
                break
            }
        }
        if {$branch eq ""} { error "no branch buffer of the register tree in $source" }
        set nets {}
        set swapped {}
        set growing 1
        while {$growing} {
            set growing 0
            foreach {match rest name input output} $buffers {
                if {$name in $swapped || ($name ne $branch && $input ni $nets)} continue
                set text [string map [list $match HB1xp67_ASAP7_75t_R$rest] $text]
                lappend swapped $name
                lappend nets $output
                set growing 1
            }
        }
        puts "damage: $branch and [expr {[llength $swapped] - 1}] buffers beneath it swapped to HB1xp67_ASAP7_75t_R"
        set output [open $target w]
        puts -nonewline $output $text
        close $output
    }
    default { error "unknown DAMAGE_KIND $::env(DAMAGE_KIND)" }
}
