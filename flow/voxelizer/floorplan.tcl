source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# PARTITIONS
# A partition's place follows from its partition_id ties (SW 0, SE 1, NW 2, NE 3). The
# orientations turn every port edge to the spine and every clock pin to the die centre.
proc tie_value {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match TIEHI* [[[$iterm getInst] getMaster] getName]]
        }
    }
    error "floorplan: [$inst getName]/$pin is not tied"
}

set partitions [macros_of voxel_partition]
if {[llength $partitions] != 4} { error "floorplan: expected four partitions" }
set side [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set east_x [expr {$die_x1 - $side}]
set north_y [expr {$die_y1 - $side}]
foreach inst $partitions {
    set id [expr {[tie_value $inst {partition_id[1]}] * 2 + [tie_value $inst {partition_id[0]}]}]
    switch $id {
        0 { $inst setOrient R0;   $inst setLocation 0 0 }
        1 { $inst setOrient MY;   $inst setLocation [micron $east_x] 0 }
        2 { $inst setOrient MX;   $inst setLocation 0 [micron $north_y] }
        3 { $inst setOrient R180; $inst setLocation [micron $east_x] [micron $north_y] }
    }
}

# The partition's M5 pins lie on its own M5 tracks. A mirrored copy brings them off the top's,
# so each copy moves west by the pins' common offset from the top's M5 grid (12 nm for MY and
# R180), which leaves the channel 11.976 um wide.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
foreach inst $partitions {
    set offsets [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        dict incr offsets [expr {(([$box xMin] + [$box xMax]) / 2 - $m5_origin) % $m5_step}]
    }
    set offset [lindex [lsort -stride 2 -index 1 -integer -decreasing $offsets] 0]
    if {$offset != 0} {
        lassign [$inst getLocation] x y
        set x [expr {$x - $offset}]
        if {$x < [$die xMin]} { set x [expr {$x + $m5_step}] }
        $inst setLocation $x $y
    }
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] [$inst getOrient] at [$inst getLocation], pins $offset nm off the M5 grid before"
}
set spine_y0 $side
set spine_y1 $north_y
set centre_x [expr {$die_x1 / 2.0}]

# SPINE MACROS
# West to east: edge queue behind the edge skid buffer, sine table beside the interpolator,
# transform buffer just west of the centre, all with their pin edges facing east into the logic
# that reads them. They stand 6 um above the south partitions, which leaves room for a pair of
# M5 straps. With less, pdngen cannot reach the rails in that strip (PDN-0179).
set edge_queue [lindex [macros_of fakeram7_256x256] 0]
set transform_buffer [lindex [macros_of fakeram7_64x256] 0]
set sine_table [lindex [macros_of fakeram7_256x32] 0]
set base_y [expr {$spine_y0 + 6.0}]
place_flush $edge_queue 12.0 $base_y MY
place_flush $sine_table 62.0 $base_y MY
place_flush $transform_buffer [expr {$centre_x - 12.0 - 33.25}] $base_y MY

# BOTTOM ROW
# The row at the die's south edge serves only the south channel, since the south partitions
# cover the rest of it. Its VSS rail lies on the die edge, and pdngen removed all 219 of the
# rail's M1 to M2 vias there (PDN-0195), which left the row's cells cut off from VSS in route 4
# (33 pins). The row goes, and the channel's cells start one row up.
set bottom_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == 0} {
        odb::dbRow_destroy $row
        incr bottom_rows
    }
}
if {$bottom_rows != 1} { error "floorplan: $bottom_rows rows at the south edge, one expected" }

# PINS
# Edge stream and the west partitions' chain ports on the west end of the spine, result stream
# and the east partitions' chain ports on its east end, the top's own chains shared between the
# two, the register port in the mouth of the south channel, and the clock on M7 at the
# southwest corner, where it enters over the SW partition. On the north edge over the north
# partitions, the chain ports' nets left 2,722 overflowing cells in global routing, all over
# those partitions, even with their buffers straight below the ports.
source $::env(BLOCK_DIR)/clock_pin.tcl

# A chain's side is that of the partition that its scan_in port feeds
set west_chains {}
set east_chains {}
set top_chains {}
foreach name [ports_matching {scan_in*}] {
    regexp {\[([0-9]+)\]} $name -> c
    set side_of ""
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set side_of [expr {[lindex [$inst getLocation] 0] < [micron $centre_x] ? "west" : "east"}]
            }
        }
    }
    switch $side_of {
        west { lappend west_chains $c }
        east { lappend east_chains $c }
        default { lappend top_chains $c }
    }
}
set half [expr {[llength $top_chains] / 2}]
lappend west_chains {*}[lrange $top_chains 0 [expr {$half - 1}]]
lappend east_chains {*}[lrange $top_chains $half end]
proc chain_ports {chains} {
    set names {}
    foreach c $chains { lappend names "scan_in\[$c\]" "scan_out\[$c\]" }
    return $names
}

set west [concat [ports_matching {edge_valid edge_ready edge_data* rst_n scan_en test_mode}] [chain_ports $west_chains]]
set east [concat [ports_matching {result_*}] [chain_ports $east_chains]]
set south [ports_matching {reg_*}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$spine_y0 + 1}] [expr {$spine_y1 - 1}]]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" [expr {$spine_y0 + 1}] [expr {$spine_y1 - 1}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {$side + 0.5}] [expr {$east_x - 0.5}]]
# The register pins stay off the core grid's M5 strap pairs in the channel. In route 4 the pin
# placer set them on the straps, which gave a short to VSS, a spacing fault and a VSS rail cut
# off from the grid. The pair's place follows the core grid's M5 stripe (width 0.12 um, spacing
# 0.072 um, pitch 5.4 um, offset 0.3 um): pdngen sets the first strap's centre on the offset, so
# a pair spans 0.24 to 0.552 um of each pitch, as route 4's layout shows (VSS 129.84 to 129.96,
# VDD 130.032 to 130.152). Each pair is kept clear by 0.3 um either side.
set strap_pitch 5.4
set strap_lo 0.24
set strap_hi 0.552
set strap_clear 0.3
set excludes {}
for {set k 0} {$k * $strap_pitch < $die_x1} {incr k} {
    set lo [expr {$k * $strap_pitch + $strap_lo - $strap_clear}]
    set hi [expr {$k * $strap_pitch + $strap_hi + $strap_clear}]
    if {$hi > $side && $lo < $east_x} {
        lappend excludes -exclude [format "bottom:%.3f-%.3f" $lo $hi]
    }
}
puts "floorplan: register pins kept off the M5 straps: $excludes"
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks \
    {*}$excludes
