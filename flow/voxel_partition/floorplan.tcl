source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]

# MACROS
# The template store takes the southwest corner and the bitmask banks the south edge, all pin
# edges facing the logic. Banks 0 and 1 stand back to back, banks 2 and 3 are stacked on the
# east edge, and the two channels between pin edges are equal.
set template [lindex [macros_of fakeram_256x128] 0]
set banks [macros_of fakeram_256x64]
if {$template eq "" || [llength $banks] != 4} {
    error "floorplan: expected one template store and four bitmask banks"
}
set sram_width [expr {[[$template getMaster] getWidth] / double($dbu)}]
set channel [expr {($core_x1 - $core_x0 - 4 * $sram_width) / 2.0}]

place_flush $template $core_x0 $core_y0 MY
place_flush [lindex $banks 0] [expr {$core_x0 + $sram_width + $channel}] $core_y0 R0
place_flush [lindex $banks 1] [edge_of [lindex $banks 0] xMax] $core_y0 MY
place_flush [lindex $banks 2] [expr {$core_x1 - $sram_width}] $core_y0 R0
# Bank 3 stands 0.2 um above bank 2, since a wire to its lowest pin is too near bank 2's M4
# obstruction when the two abut (Metal_Spacing on M4).
place_flush [lindex $banks 3] [expr {$core_x1 - $sram_width}] [expr {[edge_of [lindex $banks 2] yMax] + 0.2}] R0

# PINS
# Every port is on the north edge, which faces the spine. The clock pin takes the northeast
# corner, which the four orientations bring nearest the die centre, and the interfaces follow
# westward in the order of their partners in the spine.
# The clock pin's centre sits on the M5 track nearest 1 um from the corner, so that the router
# reaches it in every orientation of the partition at the top.
set pin_layer M5
set edge_y [expr {[$die yMax] / double($dbu)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternX 0] \
    track_origin track_count track_step
set clock_x [micron [expr {$die_x1 - 1.0}]]
set clock_x [expr {$track_origin + $track_step * round(($clock_x - $track_origin) / double($track_step))}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$clock_x / double($dbu)}] [expr {$edge_y - 0.042}]] \
    -pin_size {0.024 0.084}

set groups [list \
    [ports_matching {set_valid set_dest* set_data* set_credit* lane_valid* lane_data* lane_credit*}] \
    [ports_matching {xform_valid xform_data* xform_credit}] \
    [ports_matching {drain_start sets_done row_valid row_data* row_credit clear_done}] \
    [ports_matching {rst_n partition_id* cfg_valid cfg_addr* cfg_data*}] \
    [ports_matching {scan_en test_mode scan_in* scan_out*}]]
set total 0
foreach group $groups { incr total [llength $group] }
if {$total != [llength [$block getBTerms]] - 1} {
    error "floorplan: [expr {[llength [$block getBTerms]] - 1 - $total}] ports belong to no pin group"
}

set edge_east [expr {$die_x1 - 3.0}]
set edge_west 2.0
set step [expr {($edge_east - $edge_west) / $total}]
set east $edge_east
foreach group $groups {
    set west [expr {$east - $step * [llength $group]}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $west $east] -group -order
    set east $west
}
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
