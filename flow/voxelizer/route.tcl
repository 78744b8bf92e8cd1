source $::env(BLOCK_DIR)/clock_pin.tcl

# M5 TRACKS FOR THE PARTITION PINS
# The partitions' pins lie on their own M5 tracks, which the mirrored copies bring 12 nm off the
# top's, and the clock pin sits 4 nm off its track in the partition. Without tracks through their
# centres, four of them have no access point (DRT-0073), so the top adds M5 track patterns at
# those offsets. Wires on them are still held to the spacing rules.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
foreach offset {0 -4 12 16} {
    $grid addGridPatternX [expr {$x_origin + $offset}] $x_count $x_step
}
$grid addGridPatternY $y_origin $y_count $y_step

# The global router counts every M5 track pattern as capacity, so M5 is derated to about its
# capacity with one pattern.
set_global_routing_layer_adjustment M5 0.81
