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
    $inst setPlacementStatus FIRM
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

# PINS
# Edge stream on the west end of the spine and result stream on its east end, the register port
# in the mouth of the south channel, chain ports above the north partitions on M7, and the
# clock on M7 at the southwest corner, where it enters over the SW partition. The chain ports
# and the clock are placed by hand, since place_pins would also use M5, which the partitions hold.
source $::env(BLOCK_DIR)/clock_pin.tcl

set north [ports_matching {scan_in* scan_out*}]
set pitch [expr {($die_x1 - 4.0) / [llength $north]}]
set x [expr {2.0 + $pitch / 2}]
foreach name $north {
    place_pin -pin_name $name -layer M7 -location [list [format %.3f $x] [expr {$die_y1 - 0.042}]] -pin_size {0.032 0.084}
    set x [expr {$x + $pitch}]
}

set west [ports_matching {edge_valid edge_ready edge_data* rst_n scan_en test_mode}]
set east [ports_matching {result_*}]
set south [ports_matching {reg_*}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$spine_y0 + 1}] [expr {$spine_y1 - 1}]]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" [expr {$spine_y0 + 1}] [expr {$spine_y1 - 1}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {$side + 0.5}] [expr {$east_x - 0.5}]]
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks
