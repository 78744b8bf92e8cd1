# Static drop of one supply net on a placed or routed top, loaded the way the sign-off IR check
# describes its load: each cell's power from a sign-off power report, each partition's whole
# power at its own supply pins, the SRAMs' added macro power, and the grid fed only at the
# bumps. Cells that the report does not name (a newer build's repair buffers) take the report's
# mean power per um2. Layers in IR_IDEAL get a near-zero resistance, so that runs with and
# without them split the drop by layer.
set net_name $::env(IR_NET)
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
set_thread_count [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 4}]
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "ir: no net $net_name" }

# SHEET AND CUT RESISTANCE
# Ohms per square and per cut, as the sign-off IR check sets them for ASAP7.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
          M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
    if {$layer in $ideal} { set value 1e-5 }
    [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# LOAD
set watts [dict create]
set report [open $::env(IR_POWER)]
gets $report
while {[gets $report line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "ir: unreadable power line '$line'" }
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $report
set macro_watts [dict create {*}$::env(IR_MACRO_W)]
set matched_watts 0.0
set matched_area 0.0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    if {[dict exists $macro_watts $cell]} {
        set power [dict get $macro_watts $cell]
        if {[dict exists $watts $name]} { set power [expr {$power + [dict get $watts $name]}] }
    } elseif {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set matched_watts [expr {$matched_watts + $power}]
        set matched_area [expr {$matched_area + $area}]
    } else {
        lappend missing $inst
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
}
set density [expr {$matched_area > 0 ? $matched_watts / $matched_area : 0.0}]
foreach inst $missing {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$density * $area}]
}
puts [format "ir: %d cells by name, %d by area at %.3g W/um2" [expr {[llength [$block getInsts]] - [llength $missing]}] [llength $missing] $density]

# FEED POINTS
# IR_SOURCES holds one box a line: net, layer, x0 y0 x1 y1 in um. The net's own pins become
# plain wires, so that only these boxes feed it.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_feed] }
set pin [odb::dbBPin_create $port]
set feeds 0
set sources [open $::env(IR_SOURCES)]
while {[gets $sources line] >= 0} {
    if {[llength $line] != 6} { error "ir: unreadable source line '$line'" }
    lassign $line source_net layer x0 y0 x1 y1
    if {$source_net ne $net_name} continue
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {int(round($v * $dbu))}}]
    incr feeds
}
close $sources
if {$feeds == 0} { error "ir: no feed point for $net_name" }
$pin setPlacementStatus FIRM
puts "ir: $feeds feed boxes on $net_name, ideal layers: [expr {$ideal eq "" ? "none" : $ideal}]"

set stem $::env(IR_OUT)
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
