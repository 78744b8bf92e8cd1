BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS    := $(BUILD)/checks
FAULTS    := $(CHECKS)/fault
CHECK_TIMEOUT ?= 3600

include $(dir $(lastword $(MAKEFILE_LIST)))context.mk

.PHONY: flat-timing clock-skew slvt-share utilization scan-reorder \
        flat-timing-fault clock-skew-fault slvt-share-fault utilization-fault scan-reorder-fault

# LEVELS
# Sign-off writes the final netlist and the parasitics of each level into its own folder. The
# four partitions share one netlist and one SPEF, each read under its instance.
PARTITION_SIGNOFF ?= $(BUILD)/signoff/voxel_partition
TOP_SIGNOFF       ?= $(BUILD)/signoff/voxelizer
PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
TOP_NETLIST       ?= $(TOP_SIGNOFF)/layout/final.v
PARTITION_SPEF    ?= $(PARTITION_SIGNOFF)/parasitics/CORNER.spef
TOP_SPEF          ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
PARTITION_ODB     ?= $(BUILD)/flow/results/asap7/voxel_partition/base/6_final.odb
TOP_ODB           ?= $(BUILD)/flow/results/asap7/voxelizer/base/6_final.odb
TOP_CTS_ODB       ?= $(BUILD)/flow/results/asap7/voxelizer/base/4_cts.odb

FLAT_DESIGN    ?= voxelizer
FLAT_SDC       ?= constraints/voxelizer.func.sdc
FLAT_INSTANCES ?= u_partition_sw u_partition_se u_partition_nw u_partition_ne

# FLAT SESSIONS
# $(call flat,PARTITION NETLIST,CORNER,SCRIPT,LOG); CORNER in the SPEF names becomes SS or FF.
# The partition's extraction under the top's straps moved an endpoint by 5.8 ps, over the 3 ps
# that flat timing may leave out, so each copy takes the SPEF of its orientation (floorplan.tcl:
# SW R0, SE MY, NW MX, NE R180). The extraction serves every corner.
CONTEXT_OUT ?= $(BUILD)/checks/context
FLAT_CONTEXT_SPEFS ?= u_partition_sw $(CONTEXT_OUT)/straps_R0.spef u_partition_se $(CONTEXT_OUT)/straps_MY.spef \
                      u_partition_nw $(CONTEXT_OUT)/straps_MX.spef u_partition_ne $(CONTEXT_OUT)/straps_R180.spef
flat = FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(2) FLAT_DESIGN=$(FLAT_DESIGN) FLAT_SDC=$(FLAT_SDC) \
       FLAT_BLOCK_SPEFS="$(FLAT_CONTEXT_SPEFS)" \
       FLAT_NETLISTS="$(1) $(TOP_NETLIST)" FLAT_BLOCK_INSTANCES="$(FLAT_INSTANCES)" \
       FLAT_SPEF=$(subst CORNER,$(2),$(TOP_SPEF)) FLAT_BLOCK_SPEF=$(subst CORNER,$(2),$(PARTITION_SPEF)) \
       timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 2 -exit $(3) > $(4) 2>&1
summary = grep -E '^(PASS|FAIL|Error|flat |parasitics|clk |sram |\S+ +[0-9]+ registers|\S+ boundary)' $(1)

flat-timing: context-extraction
	mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    log=$(CHECKS)/flat_timing_$$corner.log; \
	    $(call flat,$(PARTITION_NETLIST),$$corner,scripts/flat_timing.tcl,$$log) || status=1; \
	    $(call summary,$$log); echo "paths in $$log"; \
	done; \
	exit $$status

# The published insertion and the port registers' window at SS and FF; insertion and skew at SS.
clock-skew: context-extraction
	mkdir -p $(CHECKS)
	@status=0; \
	for corner in SS FF; do \
	    log=$(CHECKS)/clock_skew_$$corner.log; \
	    $(call flat,$(PARTITION_NETLIST),$$corner,scripts/clock_skew.tcl,$$log) || status=1; \
	    grep -E '^(PASS|FAIL|clk |port registers|    [-+]|\S+ +[0-9]+ registers|Error)' $$log; \
	done; \
	exit $$status

# ODB CHECKS
ODB_CHECK = timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 2

slvt-share:
	mkdir -p $(CHECKS)
	@status=0; \
	for odb in $(PARTITION_ODB) $(TOP_ODB); do \
	    log=$(CHECKS)/slvt_share_$$(basename $$(dirname $$(dirname $$odb))).log; \
	    CHECK_ODB=$$odb $(ODB_CHECK) scripts/slvt_share.tcl > $$log 2>&1 || status=1; \
	    grep -v '^\[INFO\|^OpenROAD\|^Features\|license' $$log; \
	done; \
	exit $$status

utilization:
	mkdir -p $(CHECKS)
	CHECK_ODB=$(PARTITION_ODB) $(ODB_CHECK) scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|license' $(CHECKS)/utilization.log; exit $$status

# The scan reorder's guard, on the top's database after the tree: a sound reorder of a chain
# whose end must move passes it (here), a faulty one is stopped (scan-reorder-fault).
REORDER_CHECK = PROJECT_ROOT=$(CURDIR) CHECK_ODB=$(TOP_CTS_ODB) $(ODB_CHECK) scripts/scan_reorder_check.tcl

scan-reorder:
	mkdir -p $(CHECKS)
	@REORDER_MODE=good $(REORDER_CHECK) > $(CHECKS)/scan_reorder.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|setup|Error)' $(CHECKS)/scan_reorder.log; exit $$status

# FAULTS
# Each check must reject a damaged copy of its real input, and for the reason it was damaged.
DAMAGE = openroad -exit -no_init -threads 2 scripts/damage_checks.tcl

DAMAGE_CLOCK = mkdir -p $(FAULTS) && DAMAGE_KIND=clock DAMAGE_SOURCE=$(PARTITION_NETLIST) \
               DAMAGE_TARGET=$(FAULTS)/partition_clock.v $(DAMAGE)

flat-timing-fault:
	$(DAMAGE_CLOCK)
	if $(call flat,$(FAULTS)/partition_clock.v,SS,scripts/flat_timing.tcl,$(FAULTS)/flat_timing.log); then \
	    echo "flat timing passed a partition with a slow clock branch"; exit 1; fi
	$(call summary,$(FAULTS)/flat_timing.log)
	grep -q '^FAIL flat setup SS$$' $(FAULTS)/flat_timing.log
	@echo "flat timing rejected the partition with a slow clock branch"

clock-skew-fault:
	$(DAMAGE_CLOCK)
	if $(call flat,$(FAULTS)/partition_clock.v,SS,scripts/clock_skew.tcl,$(FAULTS)/clock_skew.log); then \
	    echo "clock skew passed a partition with a slow clock branch"; exit 1; fi
	$(call summary,$(FAULTS)/clock_skew.log)
	grep -q '^FAIL clock insertion$$' $(FAULTS)/clock_skew.log
	grep -q '^FAIL clock skew$$' $(FAULTS)/clock_skew.log
	grep -q '^FAIL clock reference' $(FAULTS)/clock_skew.log
	@echo "clock skew rejected the partition with a slow clock branch"

slvt-share-fault:
	mkdir -p $(FAULTS)
	DAMAGE_KIND=slvt DAMAGE_SOURCE=$(PARTITION_ODB) DAMAGE_TARGET=$(FAULTS)/partition_slvt.odb $(DAMAGE)
	if CHECK_ODB=$(FAULTS)/partition_slvt.odb $(ODB_CHECK) scripts/slvt_share.tcl > $(FAULTS)/slvt_share.log 2>&1; then \
	    echo "SLVT share passed a partition with every RVT cell swapped to SLVT"; exit 1; fi
	grep -E '^(PASS|FAIL|SLVT)' $(FAULTS)/slvt_share.log
	grep -q '^FAIL SLVT share$$' $(FAULTS)/slvt_share.log
	@echo "SLVT share rejected the partition with every RVT cell swapped to SLVT"

utilization-fault:
	mkdir -p $(FAULTS)
	DAMAGE_KIND=sram DAMAGE_SOURCE=$(PARTITION_ODB) DAMAGE_TARGET=$(FAULTS)/partition_sram.odb $(DAMAGE)
	if CHECK_ODB=$(FAULTS)/partition_sram.odb $(ODB_CHECK) scripts/utilization.tcl > $(FAULTS)/utilization.log 2>&1; then \
	    echo "utilization passed a partition without its template store"; exit 1; fi
	grep -E '^(PASS|FAIL|utilization)' $(FAULTS)/utilization.log
	grep -q '^FAIL utilization$$' $(FAULTS)/utilization.log
	@echo "utilization rejected the partition without its template store"

scan-reorder-fault:
	mkdir -p $(FAULTS)
	if REORDER_MODE=fault $(REORDER_CHECK) > $(FAULTS)/scan_reorder.log 2>&1; then \
	    echo "the scan reorder's guard passed a reorder that moves functional loads"; exit 1; fi
	grep -E '^(PASS|FAIL|setup|reorder)' $(FAULTS)/scan_reorder.log
	grep -q '^reorder guard: the faulty reorder was stopped$$' $(FAULTS)/scan_reorder.log
	@echo "the scan reorder's guard stopped the reorder that moves functional loads"

# BUMP FEED POINTS
# The top's sign-off configuration lists the bumps' feed points. They are written from the
# floorplan's M9 straps, and this check writes them again and compares.
TOP_FLOORPLAN_ODB ?= $(BUILD)/flow/results/asap7/voxelizer/base/2_floorplan.odb
TOP_CONFIG_TOML   ?= signoff/voxelizer.toml
FEEDS_CHECK = FEED_ODB=$(TOP_FLOORPLAN_ODB) FEED_TOML=$(CHECKS)/bump_feeds.toml $(ODB_CHECK) scripts/bump_feeds.tcl

bump-feeds-check:
	mkdir -p $(CHECKS)
	$(FEEDS_CHECK) > $(CHECKS)/bump_feeds.log 2>&1 || { cat $(CHECKS)/bump_feeds.log; exit 1; }
	grep '^feeds:' $(CHECKS)/bump_feeds.log
	python3 scripts/feed_compare.py $(CHECKS)/bump_feeds.toml $(TOP_CONFIG_TOML)

bump-feeds-fault:
	mkdir -p $(FAULTS)
	sed -e 's/^sources\.VDD/sources.SWAP/; s/^sources\.VSS/sources.VDD/; s/^sources\.SWAP/sources.VSS/' \
	    $(TOP_CONFIG_TOML) > $(FAULTS)/voxelizer_swapped.toml
	if $(MAKE) --no-print-directory -f scripts/phys.mk bump-feeds-check TOP_CONFIG_TOML=$(FAULTS)/voxelizer_swapped.toml; then \
	    echo "the feed point check passed a configuration with the rails swapped"; exit 1; fi
	@echo "the feed point check rejected the configuration with the rails swapped"

# STATIC DROP ESTIMATE
# The top's drop on a placed or routed database before sign-off, loaded as sign-off loads it:
# cells at a sign-off power report's figures, each partition at its own sign-off power, the SRAMs'
# added power, and the bumps' feed points from the configuration. IR_IDEAL takes layers out.
IR_ODB      ?= $(BUILD)/flow/results/asap7/voxelizer/base/3_place.odb
IR_REPORT   ?= $(TOP_SIGNOFF)/power/instances.tsv
IR_MACRO_W  ?= voxel_partition $(shell python3 -c "import json; print(json.load(open('$(PARTITION_SIGNOFF)/report.json'))['figures']['power_mw'] / 1000)" 2>/dev/null) \
               fakeram7_256x256 0.008 fakeram7_64x256 0.006 fakeram7_256x32 0.002
IR_IDEAL    ?=
IR_OUT      ?= $(CHECKS)/ir

ir-estimate:
	mkdir -p $(IR_OUT)
	python3 scripts/feed_boxes.py $(TOP_CONFIG_TOML) $(IR_OUT)/feeds.boxes
	@for net in VDD VSS; do \
	    IR_NET=$$net IR_ODB=$(IR_ODB) IR_POWER=$(IR_REPORT) IR_MACRO_W="$(IR_MACRO_W)" IR_IDEAL="$(IR_IDEAL)" \
	    IR_SOURCES=$(IR_OUT)/feeds.boxes IR_OUT=$(IR_OUT)/$$net IR_THREADS=4 \
	    timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash scripts/ir_grid.tcl > $(IR_OUT)/$$net.log 2>&1 || { tail -5 $(IR_OUT)/$$net.log; exit 1; }; \
	    grep -E '^ir:|Worstcase IR|Percentage' $(IR_OUT)/$$net.log; \
	done
