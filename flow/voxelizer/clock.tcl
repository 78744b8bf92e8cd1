source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl

# The tree is estimated on M5, as in the partition and as the trunk is routed north.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/lib/sram_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    # An instance and a net of one name make SPEF names ambiguous (STA-1652).
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# SINKS
# Every sink leaves the port net, which keeps only the trunk.
set port_net [[$block findBTerm clk] getNet]
set partition_pins [dict create]
set spine_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "voxel_partition"} {
        dict set partition_pins [$inst getName] $iterm
    } else {
        lappend spine_sinks $iterm
    }
    $iterm disconnect
}
if {[dict size $partition_pins] != 4} { error "clock: expected four partition clock pins" }

# TRUNK
# The clock enters on M7 at the southwest corner and runs north on M5 in the strip between the
# SW partition's west edge and its core, the only way in, then east along the strip between the
# south partitions and the spine SRAMs, and north up the channel axis to the die centre. Each
# BUFx24 stage costs about 30 ps at SS whatever it drives, and a wire of 130 um adds less than
# half that, so the trunk has one stage at the corner and one where it turns north (five stages
# of BUFx16f took 220 ps to the centre).
set side [expr {[[$db findMaster voxel_partition] getWidth] / double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set strip_y [expr {$side + 1.5}]
set net $port_net
set index 0
foreach {x y} [list 1.0 $strip_y $centre_x $strip_y] {
    set net [clock_buffer clk_trunk_$index $trunk_master $x $y $net]
    incr index
}
set centre [clock_buffer clk_centre $trunk_master $centre_x $centre_y $net]

# H TO THE PARTITIONS
# Two branches of equal length from the centre, each splitting to the clock pins of one pair
# of partitions, so the four pins see one delay from four distances to the clock port.
set reach [expr {($centre_y - $side) / 2.0}]
set south [clock_buffer clk_south $trunk_master $centre_x [expr {$centre_y - $reach}] $centre]
set north [clock_buffer clk_north $trunk_master $centre_x [expr {$centre_y + $reach}] $centre]
foreach name [dict keys $partition_pins] {
    set pin [dict get $partition_pins $name]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set branch [expr {$y < $centre_y ? $south : $north}]
    set y [expr {$y < $centre_y ? $y + 1.0 : $y - 1.5}]
    set leaf [clock_buffer clk_[string map {u_ ""} $name] $leaf_master $x $y $branch]
    $pin connect $leaf
}

# SPINE TREE
# The spine's registers hang on a root at the centre. The tree builder builds below it only,
# and the gated branch must be named to get a tree.
# The partitions' own trees are deeper than the spine's, so the spine root waits behind
# CLOCK_SPINE_DELAY buffers at the centre, which bring the spine's registers level with the
# partitions' registers.
set net $centre
set stages [expr {[info exists ::env(CLOCK_SPINE_DELAY)] ? $::env(CLOCK_SPINE_DELAY) : 0}]
for {set stage 0} {$stage < $stages} {incr stage} {
    set net [clock_buffer clk_delay_$stage $leaf_master $centre_x $centre_y $net]
}
set spine [clock_buffer clk_spine $trunk_master $centre_x $centre_y $net]
foreach iterm $spine_sinks { $iterm connect $spine }
set tree_nets [list [$spine getName]]
foreach iterm $spine_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
# Clusters of up to 25 registers within 30 um, with buffers at most 50 um apart. A wire's delay
# is the same at SS and FF while a cell's is about two thirds at FF, so a leaf whose clock runs
# on long wires comes out later on the published figure at FF than at SS. With clusters of 40
# within 50 um and buffers 100 um apart, the port registers' leaves on the edge input's long
# west wires lay up to 22.3 ps later on the figure at FF than at SS after the route (sign-off's
# extraction of the build of 6affed8), more than the 30 ps window leaves for their spread, and
# no delay buffer removal or flavour step could bring them in. From the same placement, with
# the global route's estimated wires, no port register's leaf of this tree lies more than
# 5.6 ps later on the figure at FF than at SS, against 19.5 ps with the old settings.
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets \
                         -sink_clustering_size 25 -sink_clustering_max_diameter 30 -distance_between_buffers 50]
puts "clock: trees below [join $tree_nets {, }]"

set_dont_touch [get_nets -quiet {clk clk_trunk_* clk_centre clk_delay_* clk_south clk_north clk_partition_*}]
