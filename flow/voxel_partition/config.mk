export DESIGN_NAME     = voxel_partition
export DESIGN_NICKNAME = voxel_partition
export PLATFORM        = asap7

export BLOCK_DIR = $(PROJECT_ROOT)/flow/voxel_partition

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/voxelizer_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/memories/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/voxel_partition.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HDL_FRONTEND = slang

# Flops and clock buffers come from the first flavour.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# SRAMS
export SRAM_NAMES      = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Square core of 448 rows (120.96 um) with 1.08 um to the die edge
export DIE_AREA        = 0 0 123.12 123.12
export CORE_AREA       = 1.08 1.08 122.04 122.04
export FOOTPRINT_TCL   = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL         = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
export SCAN_CHAIN_GROUPS = clk 0 15
export SCAN_ASYNC_PORTS  =
export SCAN_MAX_LENGTH   = 400
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export PRE_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export BLOCK_SDC             = $(SDC_FILE)
export HOLD_SLACK_MARGIN     = 10
export SETUP_SLACK_MARGIN    = 0
