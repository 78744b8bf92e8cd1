export DESIGN_NAME     = voxelizer
export DESIGN_NICKNAME = voxelizer
export PLATFORM        = asap7

export BLOCK_DIR     = $(PROJECT_ROOT)/flow/voxelizer
export PARTITION_RUN = $(PROJECT_ROOT)/build/flow/results/asap7/voxel_partition/base

# SYNTHESIS
# The partition is not read as RTL. Its Liberty view makes it a black box here.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/voxelizer_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/memories/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/voxelizer.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 909

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# MACROS
export SRAM_NAMES      = fakeram7_256x256 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(PARTITION_RUN)/voxel_partition.lef
export ADDITIONAL_GDS  = $(PARTITION_RUN)/6_final.gds
export SRAM_LIBS       = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION_RUN)/voxel_partition_slow.lib

# CORNERS
export CORNERS         = slow fast
# After synthesis, the stock flow reads the partition's views with a transition limit of 200 ps
# at their inputs (PARTITION_VIEW_KIND = .top, the copies that flow/lib/view_limits.py writes
# for finish-top). The views hold scalar input constraints taken with an ideal edge and no limit,
# and the partition closed with a BUFx4 at each input: on the stock top from the mended RTL,
# sign-off's extraction read over 175 ps at 1,089 of the 1,600 partition inputs, up to 462 ps,
# and flat setup missed by 76.7 ps into cfg_address, whose pins saw 235 ps. The ECOs of the kit
# update and the hand-off, which repair nothing at those pins, read the views themselves
# (PARTITION_VIEW_KIND empty), as sign-off does.
export PARTITION_VIEW_KIND ?= .top
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_RUN)/voxel_partition_slow$(PARTITION_VIEW_KIND).lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION_RUN)/voxel_partition_fast$(PARTITION_VIEW_KIND).lib

# FLOORPLAN
# Two partitions of 123.12 um and the 11.988 um channel across, two partitions and the
# 96.12 um spine up. The rows fill the die, and the partitions cut them.
export DIE_AREA        = 0 0 258.228 342.36
export CORE_AREA       = 0 0 258.228 342.36
export FOOTPRINT_TCL   = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL         = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
export SCAN_CHAIN_GROUPS = clk 64 82 reg_clk 83 83
export SCAN_ASYNC_PORTS  = rst_n reg_rst_n
export SCAN_MAX_LENGTH   = 400
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# PLACEMENT
# buffer_ports takes the smallest buffer it may use, which with the HB delay cells freed for hold
# is HB3xp67 (69 ps at SS on edge_valid)
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4f_ASAP7_75t_L
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# clock.tcl builds the trunk and the H to the partitions, and the tree builder builds only the
# spine's register tree below it and the reg_clk tree.
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export CLOCK_SPINE_DELAY      = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export GATED_BALANCE_CLOCK    = clk
# Leaf buffers more than 50 um from their branch buffer, the tree's buffer spacing, get a buffer
# of their own beside the branch buffer, one for each group of them within 50 um
# (flow/lib/clock_reach.tcl).
export CLOCK_REACH            = 50
# The block publishes the mean clock arrival over every register of the die, and the spine's
# registers are balanced to it: each partition copy counts with its 4,294 registers at its clock
# pin's arrival plus its own latency of 262 ps at SS (the partition's sign-off, route 4 with its
# hold ECO). Route 6, balanced to the spine's own mean, had its port registers up to 45 ps early.
export GATED_BALANCE_BLOCKS   = voxel_partition 4294 262
export BLOCK_SDC              = $(SDC_FILE)
export SKIP_REPORT_METRICS    = 1
export HOLD_SLACK_MARGIN      = 15
# Route 5 missed setup at sign-off by 0.7 ps on two edge-input endpoints that the flow had met.
export SETUP_SLACK_MARGIN     = 10
# The transform broadcast's inverters drive the four partitions' pins across the die. The flow
# met the 320 ps slew limit on them with its estimated wires, and sign-off's extraction of
# route 5 read up to 436 ps (163 pins over at SS), so repair aims 35% under the limit.
export SLEW_MARGIN            = 35
export CAP_MARGIN             = 20

# ROUTING
# The repair after global routing stopped in its hold pass on a buffer that its setup pass had
# just removed (DRT-9419). Route 4 skipped that repair and kept 145 slew faults; the repair now
# runs with buffer removal off in that step alone (pre_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_grt.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL   = $(BLOCK_DIR)/final.tcl
