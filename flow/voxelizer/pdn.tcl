# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the spine and channels. M7 straps in the spine and channels, and
# over the partitions in their own grid, are the only layer that meets both the partitions' M6
# pins and the M8 mesh, since M6 and M8 are both horizontal. M8 and M9 form the mesh, with the
# block's supply pins on M9. pdngen lays VSS first in each pair, on the offset.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.656 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 5.4 -offset 1.0
# Each bump pad (16 um, columns 40 um apart on the die's centre line) stands midway between a
# VDD and a VSS strap, so it covers three straps of its own net.
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.364
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's V6 cut spacing (45 nm), and between M8 and M9 the GDS
# trace rejects them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Sign-off feeds each partition's current into the midpoints of its M6 pins, all on the
# partition's vertical centre line. A VSS and a VDD strap stand 0.6 um either side of that line
# in every copy, and the rest repeat at 5.4 um, so the pattern is symmetric about the line. pdngen
# sets a macro grid's stripes from the instance's lower left corner whatever its orientation,
# and the M8 pair is placed against the M6 pins of both the upright and the mirrored copies,
# which stand 0.37 um apart there. The core grid's stripes stop at the partitions.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells voxel_partition
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.656 -pitch 5.4 -offset 6.96
add_pdn_stripe -grid partitions -layer M8 -width 1.0 -spacing 1.0 -pitch 5.4 -offset 1.352
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs' rails are on M4. Straps at half the core pitch pass over them. The halo is 1 um,
# inside the rows' 2 um, so the core's M5 straps still reach the first row beside each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_256x256 fakeram7_64x256 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.08}
