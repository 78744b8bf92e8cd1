set source $::env(DAMAGE_SOURCE)
set target $::env(DAMAGE_TARGET)
read_db $source
set block [ord::get_db_block]

# TURNED MACRO
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
}

# PIN OFF ITS EDGE
set bterm [$block findBTerm {xform_data[0]}]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 60000 0 60024 84
$pin setPlacementStatus FIRM

# BROKEN CHAIN
# The chain input reaches its first flop through the port buffer.
set nets [list [[$block findBTerm {scan_in[3]}] getNet]]
set broken 0
while {!$broken && [llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect; set broken 1; break }
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
if {!$broken} { error "damage: no chain flop found behind scan_in\[3\]" }

write_db $target
