FLOW_HOME     ?= /opt/orfs/flow
KIT_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR       ?= build/kit
KIT_SCRATCH   ?= build/scratch/kit
KIT_CORNER    ?= SS
PARTITION_ODB ?= build/flow/results/asap7/voxel_partition/base/6_final.odb
TOP_ODB       ?= build/flow/results/asap7/voxelizer/base/6_final.odb

KIT_UPDATE = python3 flow/kit/kit_update.py
ODB_CHECK  = timeout 3600 openroad -exit -no_init -no_splash -threads 2
QUIET      = grep -v '^\[INFO\|^OpenROAD\|^Features\|license'

.PHONY: kit-update kit-update-fault banned-cells-partition banned-cells-top banned-cells-fault

# KIT UPDATE
# Written again only when its script changes. The updated Liberty is compressed with the time of
# writing, so a kit written again differs in its bytes and starts the partition ECO's sign-off run
# again, which lists it among its inputs.
kit-update: $(KIT_DIR)/kit_update.txt

$(KIT_DIR)/kit_update.txt: flow/kit/kit_update.py
	$(KIT_UPDATE) --platform $(KIT_PLATFORM) --out $(KIT_DIR)

# The broken kit is the installed one with M5 renamed in the layer RC, so the update must stop on
# the layer it cannot find.
kit-update-fault:
	rm -rf $(KIT_SCRATCH)/broken_platform $(KIT_SCRATCH)/broken_kit
	mkdir -p $(KIT_SCRATCH)/broken_platform
	for entry in $(KIT_PLATFORM)/*; do ln -s $$entry $(KIT_SCRATCH)/broken_platform/; done
	rm $(KIT_SCRATCH)/broken_platform/setRC.tcl
	sed 's/-layer M5 /-layer M5X /' $(KIT_PLATFORM)/setRC.tcl > $(KIT_SCRATCH)/broken_platform/setRC.tcl
	if $(KIT_UPDATE) --platform $(KIT_SCRATCH)/broken_platform --out $(KIT_SCRATCH)/broken_kit \
	        > $(KIT_SCRATCH)/kit_update_fault.log 2>&1; then \
	    echo "the kit update passed a kit whose layer RC has no M5"; exit 1; fi
	grep -E '^(FAIL|kit update)' $(KIT_SCRATCH)/kit_update_fault.log
	grep -q 'sets no capacitance for M5$$' $(KIT_SCRATCH)/kit_update_fault.log
	test ! -e $(KIT_SCRATCH)/broken_kit
	@echo "the kit update rejected the kit whose layer RC has no M5"

# BANNED INSTANCES
BANNED = KIT_DIR=$(KIT_DIR) KIT_CORNER=$(KIT_CORNER) $(ODB_CHECK) scripts/banned_cells.tcl

banned-cells-partition: $(KIT_DIR)/kit_update.txt
	mkdir -p $(KIT_SCRATCH)
	@CHECK_ODB=$(PARTITION_ODB) $(BANNED) > $(KIT_SCRATCH)/banned_partition.log 2>&1; status=$$?; \
	$(QUIET) $(KIT_SCRATCH)/banned_partition.log; exit $$status

banned-cells-top: $(KIT_DIR)/kit_update.txt
	mkdir -p $(KIT_SCRATCH)
	@CHECK_ODB=$(TOP_ODB) $(BANNED) > $(KIT_SCRATCH)/banned_top.log 2>&1; status=$$?; \
	$(QUIET) $(KIT_SCRATCH)/banned_top.log; exit $$status

# The first cell that has an xp33 twin with the same pins is swapped to it. The stock flow places
# no xp33 cell, so the count must report exactly this one.
define SWAP_TCL
read_db $$::env(SWAP_SOURCE)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$$inst getMaster] getName]
    if {![regexp {^(.*?)(x[0-9p]+)(_ASAP7_75t_\w+)$$} $$name -> stem size flavour] || $$size eq "xp33"} continue
    set twin [$$db findMaster $${stem}xp33$$flavour]
    if {$$twin ne "NULL" && [$$inst swapMaster $$twin]} {
        puts "swapped [$$inst getName] $$name [$$twin getName]"
        write_db $$::env(SWAP_TARGET)
        exit 0
    }
}
puts "no cell has an xp33 twin"
exit 1
endef
export SWAP_TCL

banned-cells-fault: $(KIT_DIR)/kit_update.txt
	mkdir -p $(KIT_SCRATCH)
	printf '%s\n' "$$SWAP_TCL" > $(KIT_SCRATCH)/swap_xp33.tcl
	SWAP_SOURCE=$(PARTITION_ODB) SWAP_TARGET=$(KIT_SCRATCH)/partition_xp33.odb \
	    $(ODB_CHECK) $(KIT_SCRATCH)/swap_xp33.tcl > $(KIT_SCRATCH)/swap_xp33.log 2>&1
	grep '^swapped' $(KIT_SCRATCH)/swap_xp33.log
	if CHECK_ODB=$(KIT_SCRATCH)/partition_xp33.odb $(BANNED) > $(KIT_SCRATCH)/banned_fault.log 2>&1; then \
	    echo "the banned-cell count passed a partition with an xp33 cell"; exit 1; fi
	$(QUIET) $(KIT_SCRATCH)/banned_fault.log
	instance=$$(sed -n 's/^swapped \([^ ]*\) .*/\1/p' $(KIT_SCRATCH)/swap_xp33.log); \
	grep -qF "$$instance" $(KIT_SCRATCH)/banned_fault.log
	grep -q '(1 xp33, ' $(KIT_SCRATCH)/banned_fault.log
	grep -q '^FAIL banned cells: ' $(KIT_SCRATCH)/banned_fault.log
	@echo "the banned-cell count found the xp33 cell in the damaged partition"

# KIT-UPDATE ECO
# The stock flow's variables and its ORFS call, at four threads unless asked otherwise. The ECO
# runs in a variant of its own, with the updated kit's Liberty, layer RC and extraction rules in
# place of the platform's.
FLOW_CORES ?= 4
include flow/flow.mk

KIT_ECO_WORK       ?= $(FLOW_WORK)/eco/kit
KIT_ECO_JOBS       ?= 4
KIT_ECO_DELAY_CELL ?= HB1xp67_ASAP7_75t_R
KIT_STOCK_FILES    := 6_final.odb 6_final.sdc 6_1_fill.sdc

KIT_ORFS = $(ORFS) LIB_DIR=$(abspath $(KIT_DIR))/lib/NLDM \
           LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
           RCX_RULES=$(abspath $(KIT_DIR))/rcx_patterns.rules KIT_ECO_DELAY_CELL=$(KIT_ECO_DELAY_CELL)

.PHONY: eco-kit-partition eco-kit-partition-run views-kit-partition banned-cells-kit-partition \
        eco-kit-top eco-kit-top-run porthold-kit-top banned-cells-kit-top eco-diff-partition eco-diff-top eco-diff-fault \
        clock-removals-kit-top clock-window-kit-top setup-mend-kit-top clock-moves-kit-top

# PARTITION ECO
# The sign-off configuration reads the partition's ECO from kit_eco, so the variant is fixed.
# With both corners loaded the flow reads the chain inputs' hold about 2 ps better than sign-off
# does at FF alone, so the hold margin of 10 ps leaves the partition at least 6 ps for flat timing.
KIT_PARTITION_RUN        := $(FLOW_RESULTS)/voxel_partition/kit_eco
KIT_PARTITION_DONE        = $(KIT_ECO_WORK)/voxel_partition.done
KIT_PARTITION_SPEF        = $(KIT_ECO_WORK)/voxel_partition.parasitics
KIT_PARTITION_VIEWS       = $(addprefix $(KIT_PARTITION_RUN)/,voxel_partition.lef voxel_partition_slow.lib \
                              voxel_partition_fast.lib voxel_partition_typ.lib 6_final.gds)
KIT_PARTITION_VIEWS_DONE  = $(KIT_ECO_WORK)/voxel_partition_views.done
KIT_PARTITION_ORFS        = $(KIT_ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) FLOW_VARIANT=kit_eco \
                            KIT_ECO_SETUP_MARGIN=5 KIT_ECO_HOLD_MARGIN=10

# The ECO starts again whenever the stock database or the kit update changes, and otherwise
# leaves its output as it is. The digests of the inputs and of the output are kept in
# KIT_PARTITION_DONE.
eco-kit-partition: $(KIT_DIR)/kit_update.txt
	@mkdir -p $(KIT_ECO_WORK)
	@input="$$(cat $(PARTITION_RUN)/6_final.odb $(KIT_DIR)/kit_update.txt | sha1sum)"; \
	if [ -f $(KIT_PARTITION_DONE) ] && [ -f $(KIT_PARTITION_RUN)/6_final.odb ] && \
	   [ "$$input $$(sha1sum < $(KIT_PARTITION_RUN)/6_final.odb)" = "$$(cat $(KIT_PARTITION_DONE))" ]; then \
	    echo "eco: $(KIT_PARTITION_RUN)/6_final.odb is already the kit ECO of the stock partition"; exit 0; fi; \
	rm -f $(KIT_PARTITION_DONE); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-kit-partition-run && \
	echo "$$input $$(sha1sum < $(KIT_PARTITION_RUN)/6_final.odb)" > $(KIT_PARTITION_DONE)

eco-kit-partition-run:
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/voxel_partition/kit_eco)
	mkdir -p $(KIT_PARTITION_RUN)
	cp $(addprefix $(PARTITION_RUN)/,$(KIT_STOCK_FILES)) $(KIT_PARTITION_RUN)/
	signoff run signoff/voxel_partition_eco.toml --only parasitics --out $(KIT_PARTITION_SPEF) -j $(KIT_ECO_JOBS)
	$(KIT_PARTITION_ORFS) ECO_SPEF_DIR=$(abspath $(KIT_PARTITION_SPEF))/parasitics \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_kit.tcl RUN_LOG_NAME_STEM=6_0_eco_kit run
	$(KIT_PARTITION_ORFS) do-6_report do-gds

# One session a corner, from the ECO's own extraction on the updated rules, which the final
# report writes beside the database.
KIT_PARTITION_VIEW = $(KIT_PARTITION_ORFS) ABSTRACT_ODB=$(KIT_PARTITION_RUN)/6_final.odb \
                     ABSTRACT_SDC=constraints/voxel_partition.func.sdc \
                     RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/abstract.tcl

views-kit-partition: eco-kit-partition
	@test $(KIT_PARTITION_RUN)/6_final.spef -nt $(KIT_PARTITION_RUN)/6_final.odb || \
	    { echo "eco: $(KIT_PARTITION_RUN)/6_final.spef is missing or older than the database"; exit 1; }
	@source="$$(cat $(KIT_PARTITION_RUN)/6_final.odb $(KIT_PARTITION_RUN)/6_final.spef | sha1sum)"; \
	if [ -f $(KIT_PARTITION_VIEWS_DONE) ] && [ "$$source" = "$$(cat $(KIT_PARTITION_VIEWS_DONE))" ] && \
	   ls $(KIT_PARTITION_VIEWS) > /dev/null 2>&1; then \
	    echo "eco: the partition's ECO views are those of its ECO database"; exit 0; fi; \
	rm -f $(KIT_PARTITION_VIEWS_DONE); \
	$(KIT_PARTITION_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow run && \
	$(KIT_PARTITION_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast run && \
	$(KIT_PARTITION_VIEW) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ run && \
	echo "$$source" > $(KIT_PARTITION_VIEWS_DONE)

banned-cells-kit-partition: $(KIT_DIR)/kit_update.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) banned-cells-partition \
	    PARTITION_ODB=$(KIT_PARTITION_RUN)/6_final.odb

# TOP ECO
# On the top's routed database, with the partition's ECO views in place of the stock ones and the
# top's own repair margins. signoff/voxelizer_eco.toml reads kit_eco, and KIT_TOP_VARIANT keeps a
# trial on another top database apart from it.
KIT_TOP_VARIANT ?= kit_eco
KIT_TOP_RUN      = $(FLOW_RESULTS)/voxelizer/$(KIT_TOP_VARIANT)
KIT_TOP_DONE     = $(KIT_ECO_WORK)/voxelizer_$(KIT_TOP_VARIANT).done
KIT_TOP_SPEF     = $(KIT_ECO_WORK)/voxelizer_$(KIT_TOP_VARIANT).parasitics
# The top's ECO runs at eight threads, the stock top's count, for its repair and detailed route;
# the partition's keeps four. Each count is fixed, so that a run repeats.
KIT_TOP_CORES   ?= 8
KIT_TOP_ORFS     = $(KIT_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(KIT_TOP_VARIANT) NUM_CORES=$(KIT_TOP_CORES) \
                   PARTITION_RUN=$(abspath $(KIT_PARTITION_RUN)) PARTITION_VIEW_KIND= \
                   KIT_ECO_SETUP_MARGIN=10 KIT_ECO_HOLD_MARGIN=15

eco-kit-top: views-kit-partition
	@mkdir -p $(KIT_ECO_WORK)
	@input="$$(cat $(TOP_RUN)/6_final.odb $(KIT_PARTITION_VIEWS) $(KIT_DIR)/kit_update.txt | sha1sum)"; \
	if [ -f $(KIT_TOP_DONE) ] && [ -f $(KIT_TOP_RUN)/6_final.odb ] && \
	   [ "$$input $$(sha1sum < $(KIT_TOP_RUN)/6_final.odb)" = "$$(cat $(KIT_TOP_DONE))" ]; then \
	    echo "eco: $(KIT_TOP_RUN)/6_final.odb is already the kit ECO of the stock top"; exit 0; fi; \
	if [ -f $(KIT_TOP_DONE) ] && [ -f $(KIT_PORT_HOLD_DONE) ] && [ -f $(KIT_TOP_RUN)/6_final.odb ] && \
	   [ "$$input" = "$$(cut -d' ' -f1-3 $(KIT_TOP_DONE))" ] && \
	   [ "$$(sha1sum < $(KIT_TOP_DONE) | cut -d' ' -f1) $$(sha1sum < $(KIT_TOP_RUN)/6_final.odb | cut -d' ' -f1)" = \
	     "$$(cut -d' ' -f1,3 $(KIT_PORT_HOLD_DONE))" ]; then \
	    echo "eco: $(KIT_TOP_RUN)/6_final.odb is the port hold mend's output on the kit ECO"; exit 0; fi; \
	rm -f $(KIT_TOP_DONE); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-kit-top-run && \
	echo "$$input $$(sha1sum < $(KIT_TOP_RUN)/6_final.odb)" > $(KIT_TOP_DONE)

# HOLD FROM THE DATA INPUT PORTS AT FF IN THE ECO (flow/lib/eco_port_hold.tcl), as the stock
# pass does after its clock round: the ECO's repair loads both corners and does not read the port
# delays' reference as sign-off does at FF. Sign-off's extraction and FF constraints of the ECO's
# output, delay cells on each data port's own branch into the endpoints under the margin; then the
# hold at SS of every endpoint in each sign-off mode (flow/lib/eco_ss_hold.tcl, ss_hold in
# flow/flow.mk), as the stock pass does. The done file keeps the digests of the ECO's record, of
# the scripts and settings, and of the output.
KIT_PORT_HOLD_WORK  = $(KIT_ECO_WORK)/voxelizer_$(KIT_TOP_VARIANT)_port_hold
KIT_PORT_HOLD_DONE  = $(KIT_ECO_WORK)/voxelizer_$(KIT_TOP_VARIANT)_port_hold.done
KIT_PORT_HOLD_RUN   = $(KIT_TOP_ORFS) ECO_HOLD_MARGIN=10 ECO_MOST=3 \
                      ECO_PORT_PATTERNS='edge_valid edge_data* result_ready' ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                      ECO_SPEF_DIR=$(abspath $(KIT_PORT_HOLD_WORK))/parasitics \
                      ECO_SDC=$(abspath $(KIT_PORT_HOLD_WORK))/timing/func/FF/effective.sdc
KIT_SS_HOLD_RUN     = $(KIT_TOP_ORFS) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=3 ECO_MOST=3 \
                      ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R ECO_CELL_PREFIX=eco_kit_ss_hold \
                      ECO_SPEF_DIR=$(abspath $(KIT_PORT_HOLD_WORK))/parasitics
KIT_PORT_HOLD_SCRIPTS = flow/lib/eco_port_hold.tcl flow/lib/eco_ss_hold.tcl flow/lib/eco_swaps.tcl \
                        flow/lib/eco_route.tcl flow/lib/eco_session.tcl

porthold-kit-top:
	$(shell mkdir -p $(KIT_ECO_WORK))$(file >$(KIT_PORT_HOLD_DONE).settings,$(KIT_PORT_HOLD_RUN) $(KIT_SS_HOLD_RUN))
	@test -f $(KIT_TOP_DONE) || { echo "porthold: the kit ECO has no record ($(KIT_TOP_DONE))"; exit 1; }; \
	record="$$(sha1sum < $(KIT_TOP_DONE) | cut -d' ' -f1)"; \
	input="$$(cat $(KIT_PORT_HOLD_SCRIPTS) $(KIT_PORT_HOLD_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	current="$$(sha1sum < $(KIT_TOP_RUN)/6_final.odb | cut -d' ' -f1)"; \
	if [ -f $(KIT_PORT_HOLD_DONE) ] && [ "$$record $$input $$current" = "$$(cat $(KIT_PORT_HOLD_DONE))" ]; then \
	    echo "porthold: $(KIT_TOP_RUN)/6_final.odb is already the port hold mend's output"; exit 0; fi; \
	if [ "$$current" != "$$(cut -d' ' -f4 $(KIT_TOP_DONE))" ]; then \
	    echo "porthold: $(KIT_TOP_RUN)/6_final.odb is not the kit ECO's output"; exit 1; fi; \
	rm -rf $(KIT_PORT_HOLD_DONE) $(KIT_PORT_HOLD_WORK); \
	signoff run signoff/voxelizer_eco.toml -D eco=$(KIT_TOP_RUN) --only parasitics,slack --out $(KIT_PORT_HOLD_WORK) \
	    -j $(KIT_ECO_JOBS); \
	test -f $(KIT_PORT_HOLD_WORK)/timing/func/FF/effective.sdc || { echo "porthold: sign-off wrote no FF constraints"; exit 1; }; \
	$(KIT_PORT_HOLD_RUN) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_port_hold.tcl RUN_LOG_NAME_STEM=6_0_port_hold run && \
	$(KIT_TOP_ORFS) do-6_report && \
	{ $(call ss_hold,$(KIT_SS_HOLD_RUN),$(KIT_PORT_HOLD_WORK),$(KIT_TOP_ORFS)) } && \
	$(KIT_TOP_ORFS) do-gds && \
	echo "$$record $$input $$(sha1sum < $(KIT_TOP_RUN)/6_final.odb | cut -d' ' -f1)" > $(KIT_PORT_HOLD_DONE)

eco-kit-top-run:
	test -n "$(KIT_TOP_VARIANT)"
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/voxelizer/$(KIT_TOP_VARIANT))
	mkdir -p $(KIT_TOP_RUN)
	cp $(addprefix $(TOP_RUN)/,$(KIT_STOCK_FILES)) $(KIT_TOP_RUN)/
	signoff run signoff/voxelizer_eco.toml -D eco=$(KIT_TOP_RUN) --only parasitics --out $(KIT_TOP_SPEF) \
	    -j $(KIT_ECO_JOBS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-removals-kit-top
	$(KIT_TOP_ORFS) ECO_SPEF_DIR=$(abspath $(KIT_TOP_SPEF))/parasitics \
	    KIT_CLOCK_REMOVALS=$(abspath $(KIT_CLOCK_REMOVALS))/removals KIT_CLOCK_MOVES=$(abspath $(KIT_CLOCK_REMOVALS))/moves \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_kit.tcl RUN_LOG_NAME_STEM=6_0_eco_kit run
	$(KIT_TOP_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-window-kit-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) setup-mend-kit-top

# SETUP MEND AFTER THE WINDOW
# The window's faster leaves take setup from the paths that they capture. Threshold swaps on the logic of each path within the margin mend it, checked for
# hold at FF (flow/lib/eco_vt_setup.tcl, flow/lib/eco_vt_setup_hold.tcl). Swaps keep the wires, so
# the window's own extraction serves both sessions.
KIT_SETUP_SWAPS = $(KIT_ECO_WORK)/setup_swaps_$(KIT_TOP_VARIANT)
KIT_SETUP_RUN   = $(KIT_TOP_ORFS) ECO_SPEF_DIR=$(abspath $(KIT_ECO_WORK))/clock_window_$(KIT_TOP_VARIANT)/parasitics/parasitics \
                  ECO_SWAP_FILE=$(abspath $(KIT_SETUP_SWAPS)) ECO_SETUP_MARGIN=3 ECO_HOLD_FLOOR=2

setup-mend-kit-top:
	$(KIT_SETUP_RUN) CORNERS=slow RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup.tcl RUN_LOG_NAME_STEM=6_0_setup_swaps run
	$(KIT_SETUP_RUN) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup_hold.tcl RUN_LOG_NAME_STEM=6_0_setup_hold run
	$(KIT_TOP_ORFS) do-6_report do-gds

# THE PORT REGISTERS' CLOCK WINDOW IN THE ECO
# The ECO publishes its own insertion, and its port registers must sit within 15 ps of it at SS
# and FF. Before the ECO's route, a flat measurement of the stock top on the new RC, with the
# partition's ECO netlist and extraction and its extraction under the top's straps on the new
# rules, chooses the delay buffers that the ECO takes out ahead of leaves late at FF, and the
# delay buffers at the end of a long branch wire above leaves still late at FF, which the ECO
# moves towards the wire's midpoint and routes again (clock-window-removals in flow/flow.mk,
# flow/lib/clock_moves.tcl); after the route, the stock stage's flavour rounds
# (clock-window-top) run on the ECO database with the updated kit.
KIT_PARTITION_SIGNOFF ?= build/signoff/voxel_partition_eco
KIT_CONTEXT           ?= build/checks/context_eco
KIT_CLOCK_REMOVALS     = $(KIT_ECO_WORK)/clock_removals_$(KIT_TOP_VARIANT)
KIT_CONTEXT_ARGS       = CONTEXT_ODB=$(KIT_PARTITION_RUN)/6_final.odb CONTEXT_RULES=$(KIT_DIR)/rcx_patterns.rules

clock-removals-kit-top: CLOCK_WINDOW_RUN = $(TOP_RUN)
clock-removals-kit-top: CLOCK_WINDOW_SPEF = $(KIT_TOP_SPEF)
clock-removals-kit-top: CLOCK_WINDOW_WORK = $(KIT_CLOCK_REMOVALS)
clock-removals-kit-top: CLOCK_WINDOW_PARTITION = $(KIT_PARTITION_SIGNOFF)
clock-removals-kit-top: CLOCK_WINDOW_CONTEXT = $(KIT_CONTEXT)
clock-removals-kit-top: CLOCK_WINDOW_CONTEXT_ARGS = $(KIT_CONTEXT_ARGS)
clock-removals-kit-top: clock-window-removals

clock-window-kit-top: CLOCK_WINDOW_RUN = $(KIT_TOP_RUN)
clock-window-kit-top: CLOCK_WINDOW_SIGNOFF = signoff/voxelizer_eco.toml
clock-window-kit-top: CLOCK_WINDOW_SIGNOFF_ARGS = -D eco=$(KIT_TOP_RUN)
clock-window-kit-top: CLOCK_WINDOW_WORK = $(KIT_ECO_WORK)/clock_window_$(KIT_TOP_VARIANT)
clock-window-kit-top: CLOCK_WINDOW_PARTITION = $(KIT_PARTITION_SIGNOFF)
clock-window-kit-top: CLOCK_WINDOW_CONTEXT = $(KIT_CONTEXT)
clock-window-kit-top: CLOCK_WINDOW_CONTEXT_ARGS = $(KIT_CONTEXT_ARGS)
clock-window-kit-top: CLOCK_WINDOW_ORFS = $(KIT_TOP_ORFS)
clock-window-kit-top: clock-window-top

# DELAY BUFFERS MOVED ALONG THEIR LONG INPUT WIRES, ALONE (flow/lib/clock_moves.tcl)
# For a trial on a routed ECO top: CLOCK_MOVES_FILE names the buffers, a line each. The ECO
# itself makes its moves in its own round (KIT_CLOCK_MOVES above).
CLOCK_MOVES_FILE ?= $(KIT_ECO_WORK)/clock_moves_$(KIT_TOP_VARIANT)/moves

clock-moves-kit-top:
	test -s $(CLOCK_MOVES_FILE)
	$(KIT_TOP_ORFS) CLOCK_MOVES=$(abspath $(CLOCK_MOVES_FILE)) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/clock_moves.tcl RUN_LOG_NAME_STEM=6_0_clock_moves run
	$(KIT_TOP_ORFS) do-6_report do-gds

banned-cells-kit-top: $(KIT_DIR)/kit_update.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) banned-cells-top TOP_ODB=$(KIT_TOP_RUN)/6_final.odb

# INSTANCES ADDED, RESIZED AND REMOVED
ECO_DIFF = KIT_DIR=$(KIT_DIR) KIT_CORNER=$(KIT_CORNER) $(ODB_CHECK) scripts/eco_diff.tcl

eco-diff-partition: $(KIT_DIR)/kit_update.txt
	@mkdir -p $(KIT_ECO_WORK)
	@FROZEN_ODB=$(PARTITION_RUN)/6_final.odb ECO_ODB=$(KIT_PARTITION_RUN)/6_final.odb \
	    $(ECO_DIFF) > $(KIT_ECO_WORK)/eco_diff_partition.log 2>&1; status=$$?; \
	$(QUIET) $(KIT_ECO_WORK)/eco_diff_partition.log; exit $$status

eco-diff-top: $(KIT_DIR)/kit_update.txt
	@mkdir -p $(KIT_ECO_WORK)
	@FROZEN_ODB=$(TOP_RUN)/6_final.odb ECO_ODB=$(KIT_TOP_RUN)/6_final.odb \
	    $(ECO_DIFF) > $(KIT_ECO_WORK)/eco_diff_top.log 2>&1; status=$$?; \
	$(QUIET) $(KIT_ECO_WORK)/eco_diff_top.log; exit $$status

# The damaged copy of the stock partition has one macro a row higher, one pin a track along its
# edge, one NAND2 turned into a NOR2 and one inverter added, so the comparison must report all four.
define DAMAGE_TCL
read_db $$::env(DAMAGE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] isBlock]} {
        lassign [$$inst getLocation] x y
        $$inst setPlacementStatus PLACED
        $$inst setLocation $$x [expr {$$y + 270}]
        $$inst setPlacementStatus FIRM
        puts "moved [$$inst getName]"
        break
    }
}
set bterm [lindex [$$block getBTerms] 0]
foreach bpin [$$bterm getBPins] {
    set box [lindex [$$bpin getBoxes] 0]
    set layer [$$box getTechLayer]
    lassign [list [$$box xMin] [$$box yMin] [$$box xMax] [$$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $$box
    odb::dbBox_create $$bpin $$layer [expr {$$x0 + 48}] $$y0 [expr {$$x1 + 48}] $$y1
    puts "moved pin [$$bterm getName]"
    break
}
foreach inst [$$block getInsts] {
    set name [[$$inst getMaster] getName]
    if {[regexp {^NAND2(x[0-9p]+_ASAP7_75t_\w+)$$} $$name -> tail] && [$$inst swapMaster [$$db findMaster NOR2$$tail]]} {
        puts "changed [$$inst getName] $$name NOR2$$tail"
        break
    }
}
set inverter [odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_R] eco_fault_inverter]
puts "added [$$inverter getName]"
write_db $$::env(DAMAGE_TARGET)
endef
export DAMAGE_TCL

eco-diff-fault: $(KIT_DIR)/kit_update.txt
	mkdir -p $(KIT_SCRATCH)
	printf '%s\n' "$$DAMAGE_TCL" > $(KIT_SCRATCH)/damage_eco.tcl
	DAMAGE_SOURCE=$(PARTITION_RUN)/6_final.odb DAMAGE_TARGET=$(KIT_SCRATCH)/partition_damaged.odb \
	    $(ODB_CHECK) $(KIT_SCRATCH)/damage_eco.tcl > $(KIT_SCRATCH)/damage_eco.log 2>&1
	grep -E '^(moved|changed|added)' $(KIT_SCRATCH)/damage_eco.log
	if FROZEN_ODB=$(PARTITION_RUN)/6_final.odb ECO_ODB=$(KIT_SCRATCH)/partition_damaged.odb \
	        $(ECO_DIFF) > $(KIT_SCRATCH)/eco_diff_fault.log 2>&1; then \
	    echo "the comparison passed a damaged partition"; exit 1; fi
	grep '^FAIL' $(KIT_SCRATCH)/eco_diff_fault.log
	grep -q 'resized instances changed function' $(KIT_SCRATCH)/eco_diff_fault.log
	grep -q 'added instances are not buffers' $(KIT_SCRATCH)/eco_diff_fault.log
	grep -q 'changes to the outline, pins or macros' $(KIT_SCRATCH)/eco_diff_fault.log
	grep -q '^    macro ' $(KIT_SCRATCH)/eco_diff_fault.log
	grep -q '^    pin ' $(KIT_SCRATCH)/eco_diff_fault.log
	@echo "the comparison rejected the damaged partition"
