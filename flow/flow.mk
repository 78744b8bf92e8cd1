# ORFS runs from the project root, so every path under build/ stays relative to the checkout.
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7
FLOW_LOGS    := $(FLOW_WORK)/logs

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
# Of the platform's weak xp cells, the HB delay cells stay in use for hold repair, where one
# replaces two or three buffers on a scan link.
# Flops and latches stay LVT, so repair may not swap them to SLVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp25_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
                 INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* ICG* DFFHQx4* \
                 *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

PARTITION_CONFIG := flow/voxel_partition/config.mk
TOP_CONFIG       := flow/voxelizer/config.mk
PARTITION_RUN    := $(FLOW_RESULTS)/voxel_partition/base
TOP_RUN          := $(FLOW_RESULTS)/voxelizer/base

.PHONY: synth-partition floorplan-partition place-partition abstract-partition views-partition views \
        finish-partition eco-hold-partition eco-hold-partition-swaps eco-hold-partition-repair finish-top \
        round-top porthold-top top-views synth-top floorplan-top place-top report-partition report-top eco-top eco-top-run window-top clock-window-top clock-window-removals clock-round-top clock-round-removals clock-round-window \
        early-partition early-top check-floorplan-partition check-floorplan-top \
        check-floorplan-fault ci-flow

# PARTITION
synth-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) synth

floorplan-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) floorplan

place-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) place

# VIEWS
# One session a corner, so that each view keeps its own clock-to-output, and from the block's
# SDC without the driving cell. PARTITION_VIEW_STAGE is 3_place for the top's early runs.
PARTITION_VIEW_STAGE ?= 6_final
VIEW = $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) ABSTRACT_ODB=$(PARTITION_RUN)/$(PARTITION_VIEW_STAGE).odb \
       ABSTRACT_SDC=constraints/voxel_partition.func.sdc RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/abstract.tcl

abstract-partition: PARTITION_VIEW_STAGE = 3_place
abstract-partition: place-partition views

views-partition: views

# The views are written again only when the database, the script or the constraints change: a
# rewritten view is newer than the top's synthesis, and make would then rebuild the whole top
# (as it began to when a stopped 'make signoff' was taken up). The done file keeps the digest.
# Make expands a recipe whole before its first line runs, so the settings' folder is made there.
PARTITION_VIEWS      = $(addprefix $(PARTITION_RUN)/,voxel_partition.lef voxel_partition_slow.lib \
                         voxel_partition_fast.lib voxel_partition_typ.lib)
PARTITION_VIEWS_DONE = $(FLOW_WORK)/eco/voxel_partition_views.done
views:
	$(shell mkdir -p $(dir $(PARTITION_VIEWS_DONE)))$(file >$(PARTITION_VIEWS_DONE).settings,$(VIEW))
	@source="$$(cat $(PARTITION_RUN)/$(PARTITION_VIEW_STAGE).odb flow/lib/abstract.tcl constraints/voxel_partition.func.sdc \
	              $(PARTITION_VIEWS_DONE).settings | sha1sum)"; \
	if [ -f $(PARTITION_VIEWS_DONE) ] && [ "$$source" = "$$(cat $(PARTITION_VIEWS_DONE))" ] && \
	   ls $(PARTITION_VIEWS) > /dev/null 2>&1; then \
	    echo "views: the partition's views are those of $(PARTITION_VIEW_STAGE).odb"; exit 0; fi; \
	rm -f $(PARTITION_VIEWS_DONE); \
	$(VIEW) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow run && \
	$(VIEW) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast run && \
	$(VIEW) CORNERS=typ RUN_LOG_NAME_STEM=abstract_typ run && \
	echo "$$source" > $(PARTITION_VIEWS_DONE)

# TO GDS
# ORFS merges a database's GDS again at every 'finish' (the merge depends on a phony target), and
# KLayout dates each merge, so that a sign-off run that read the last GDS counted as stale (as
# when a stopped 'make signoff' was taken up). After each final report and GDS of a stock
# database, the GDS headers get fixed dates (scripts/gds_dates.py), so that a merge of the same
# layout gives the same bytes.
settle_final = python3 scripts/gds_dates.py $(1)/6_1_merged.gds $(1)/6_final.gds

finish-partition:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) finish
	$(call settle_final,$(PARTITION_RUN))

# HOLD ECO
# The sign-off command extracts the routed partition, and the hold misses at FF on that
# extraction are mended by threshold swaps (flow/lib/eco_vt_hold.tcl, the fast corner alone),
# checked for setup at SS (flow/lib/eco_vt_apply.tcl, the slow corner alone) and written as
# 6_1_fill.odb, from which the final report and GDS are written again. The swaps keep every
# footprint and wire. flow/lib/eco_hold.tcl, the ECO with new buffers, stays for reference: its
# detailed route on route 4 left 175 spacing faults on clock nets, three reroutes of those nets
# included, so no target runs it.
# The flow read the worst hold miss of route 4 as -2.2 ps where sign-off read -5.6 ps, on the same
# extraction, hence a margin of 10 ps.
ECO_HOLD_MARGIN ?= 10
ECO_PARASITICS  := $(FLOW_WORK)/eco/voxel_partition.parasitics
ECO_SWAP_FILE   := $(FLOW_WORK)/eco/voxel_partition.swaps
ECO_RUN = $(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS))/parasitics ECO_SWAP_FILE=$(abspath $(ECO_SWAP_FILE))

# A database that is already the ECO's output (its digest in ECO_DONE) is left as it is, since a
# second round would swap the cells that the first left within the margin.
ECO_DONE := $(FLOW_WORK)/eco/voxel_partition.done

eco-hold-partition:
	if [ -f $(ECO_DONE) ] && [ "$$(sha1sum < $(PARTITION_RUN)/6_final.odb)" = "$$(cat $(ECO_DONE))" ]; then \
	    echo "eco: $(PARTITION_RUN)/6_final.odb is already the hold ECO's output"; exit 0; fi; \
	signoff run signoff/voxel_partition.toml --only parasitics --out $(ECO_PARASITICS) -j 4 && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-hold-partition-swaps && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-hold-partition-repair && \
	sha1sum < $(PARTITION_RUN)/6_final.odb > $(ECO_DONE)

eco-hold-partition-swaps:
	$(ECO_RUN) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_hold run
	$(ECO_RUN) CORNERS=slow RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_apply run
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) do-6_report do-gds
	$(call settle_final,$(PARTITION_RUN))

# The swaps left the worst hold at FF at +1.1 ps in sign-off, short of the 4 to 6 ps that flat
# timing costs a block's inside, with no swap left on the worst endpoints. The kit ECO's repair
# round (flow/lib/eco_kit.tcl with ECO_STOCK_KIT = 1, both corners, the same extraction, since the
# swaps keep every wire) follows on the stock kit: slew and setup repair, hold buffers to the same
# margin, at most two delay cells on each endpoint still within it, and the route of the new cells'
# nets with the clock nets' non-default rule taken off. On the partition's kit ECO that round left
# +7.5 ps at FF in sign-off.
eco-hold-partition-repair:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) ECO_STOCK_KIT=1 KIT_ECO_SETUP_MARGIN=5 \
	    KIT_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) KIT_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
	    ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS))/parasitics \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_kit.tcl RUN_LOG_NAME_STEM=6_0_eco_repair run
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) do-6_report do-gds
	$(call settle_final,$(PARTITION_RUN))

# The top flow's copies of the partition's views, with the input transition limit (config.mk).
# They are written in the recipes that read the views, after the views, never beside them.
TOP_VIEW_LIMIT = 200
top_views = python3 flow/lib/view_limits.py $(PARTITION_RUN)/voxel_partition_slow.lib \
                $(PARTITION_RUN)/voxel_partition_slow.top.lib $(TOP_VIEW_LIMIT) && \
            python3 flow/lib/view_limits.py $(PARTITION_RUN)/voxel_partition_fast.lib \
                $(PARTITION_RUN)/voxel_partition_fast.top.lib $(TOP_VIEW_LIMIT)
top-views:
	$(top_views)

# The tree step's scripts and settings are no prerequisites of ORFS's clock tree stage, so their
# digest is kept beside the results: when it changes, the top's results from the clock tree on
# are removed and the top runs again from its placement.
TOP_TREE_SCRIPTS = flow/voxelizer/clock.tcl flow/voxelizer/post_cts.tcl flow/lib/clock_reach.tcl \
                   flow/lib/gated_balance.tcl flow/lib/post_cts.tcl flow/lib/sram_clock.tcl
TOP_TREE_DONE   := $(FLOW_WORK)/eco/voxelizer_tree.digest
top_tree_digest  = ( cat $(TOP_TREE_SCRIPTS); grep -E '^export (CLOCK_|GATED_BALANCE_)' $(TOP_CONFIG) ) | sha1sum | cut -d' ' -f1
finish-top:
	$(top_views)
	@digest="$$( $(top_tree_digest) )"; \
	if [ -f $(TOP_RUN)/4_1_cts.odb ] && [ "$$digest" != "$$(cat $(TOP_TREE_DONE) 2>/dev/null)" ]; then \
	    echo "finish-top: the tree step's scripts or settings changed, the top runs again from its clock tree"; \
	    rm -f $(TOP_RUN)/4_* $(TOP_RUN)/5_* $(TOP_RUN)/6_*; fi
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) finish
	$(call settle_final,$(TOP_RUN))
	mkdir -p $(dir $(TOP_TREE_DONE))
	$(top_tree_digest) > $(TOP_TREE_DONE)

# TOP ECO
# On the routed top, with the sign-off command's extraction: delay cells ahead of the reset
# synchronizers' first stages for shift hold (flow/lib/eco_top.tcl, at FF, in the shift
# constraints). ECO_SKEW_REGS may name port registers to move onto an earlier leaf; route 6 needed
# one, and route 7's port skew passes without. Registers whose clock pins read more than
# ECO_LEAF_SLEW ps of slew at FF move to the nearest leaf: the clean build's leaf 19 failed
# sign-off's clock slew at TT (64.4 ps against 60) at six registers 40 um from its driver. The
# grid is whole from the floorplan on, so no strap is added here.
TOP_ECO_PARASITICS := $(FLOW_WORK)/eco/voxelizer.parasitics
# $(call later_output,DONE_FILES): true when the top's database is the output that one of the
# later steps' done files records (the third field), so that a step taken up again in the same
# pass leaves it as it is
later_output = ( for done in $(1); do [ -f $$done ] && [ "$$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)" = "$$(cut -d' ' -f3 $$done)" ] && exit 0; done; exit 1 )
TOP_ECO_DONE       := $(FLOW_WORK)/eco/voxelizer.done
TOP_ECO_RUN = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
              ECO_SPEF_DIR=$(abspath $(TOP_ECO_PARASITICS))/parasitics \
              ECO_SDC=$(PROJECT_ROOT)/constraints/voxelizer.shift.sdc ECO_PORTS='rst_n reg_rst_n' \
              ECO_DELAY_CELL=HB4xp67_ASAP7_75t_R ECO_SKEW_RADIUS=20 ECO_SKEW_MOST=60 \
              ECO_SKEW_REGS='' ECO_LEAF_SLEW=50
TOP_ECO_SCRIPTS = flow/lib/eco_top.tcl flow/lib/eco_route.tcl flow/lib/eco_session.tcl

# The ECO runs again when its scripts or settings change; the done file keeps their digest with
# the output's. A database that is already the output of an earlier ECO run takes the new one on
# top of it (the first run on the clean build added nothing).
eco-top:
	$(shell mkdir -p $(dir $(TOP_ECO_DONE)))$(file >$(TOP_ECO_DONE).settings,$(TOP_ECO_RUN))
	@input="$$(cat $(TOP_ECO_SCRIPTS) $(TOP_ECO_DONE).settings | sha1sum)"; \
	if [ -f $(TOP_ECO_DONE) ] && [ "$$input $$(sha1sum < $(TOP_RUN)/6_final.odb)" = "$$(cat $(TOP_ECO_DONE))" ]; then \
	    echo "eco: $(TOP_RUN)/6_final.odb is already the top ECO's output"; exit 0; fi; \
	if [ -f $(TOP_ECO_DONE) ] && [ "$$input" = "$$(cut -d' ' -f1-3 $(TOP_ECO_DONE))" ] && [ -f $(TOP_WINDOW_DONE) ] && \
	   [ "$$(sha1sum < $(TOP_ECO_DONE) | cut -d' ' -f1) $$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)" = \
	     "$$(cut -d' ' -f1,3 $(TOP_WINDOW_DONE))" ]; then \
	    echo "eco: $(TOP_RUN)/6_final.odb is the window round's output on the top ECO's"; exit 0; fi; \
	if [ -f $(TOP_ECO_DONE) ] && [ "$$input" = "$$(cut -d' ' -f1-3 $(TOP_ECO_DONE))" ] && \
	   $(call later_output,$(TOP_ROUND_DONE) $(TOP_PORT_HOLD_DONE)); then \
	    echo "eco: $(TOP_RUN)/6_final.odb is a later step's output in this pass"; exit 0; fi; \
	signoff run signoff/voxelizer.toml --only parasitics --out $(TOP_ECO_PARASITICS) -j 4 && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-top-run && \
	echo "$$input $$(sha1sum < $(TOP_RUN)/6_final.odb)" > $(TOP_ECO_DONE)

eco-top-run:
	$(TOP_ECO_RUN) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_top.tcl RUN_LOG_NAME_STEM=6_0_eco_top run
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-6_report do-gds
	$(call settle_final,$(TOP_RUN))

# THE STOCK TOP'S WINDOW ROUND
# The clean build's top, after its ECO, had 90 of 1,062 port registers more than 15 ps from the
# published insertion at SS (down to -17.6 ps, the edge input's skid registers) and 1 at FF
# (+15.5 ps): its leaves are balanced on the flow's estimated clock wires. The window stage below
# (clock-window-top: flavour steps of the leaves and their delay buffers, measured flat on
# sign-off's extraction, the wires kept) then runs on the routed top, and the setup mend by
# threshold swaps, checked for hold at FF, gives back what the slower leaves take from the paths
# that they launch, as the kit-update ECO does after its own window round. The done file keeps
# the digests of the top ECO's record, of these scripts and settings, and of the output; a
# database that is already a window round's output takes the new round on top of it.
TOP_WINDOW_DONE     := $(FLOW_WORK)/eco/voxelizer_window.done
TOP_WINDOW_SWAPS    := $(FLOW_WORK)/eco/voxelizer_window.setup_swaps
TOP_WINDOW_SCRIPTS   = flow/lib/clock_window.tcl flow/lib/clock_window.py flow/lib/clock_window_apply.tcl \
                       flow/lib/eco_vt_setup.tcl flow/lib/eco_vt_setup_hold.tcl flow/lib/eco_swaps.tcl \
                       flow/lib/eco_session.tcl
TOP_WINDOW_SETUP     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) \
                       ECO_SPEF_DIR=$(abspath $(CLOCK_WINDOW_WORK))/parasitics/parasitics \
                       ECO_SWAP_FILE=$(abspath $(TOP_WINDOW_SWAPS)) ECO_SETUP_MARGIN=3 ECO_HOLD_FLOOR=2

window-top:
	$(shell mkdir -p $(dir $(TOP_WINDOW_DONE)))$(file >$(TOP_WINDOW_DONE).settings,$(TOP_WINDOW_SETUP) $(CLOCK_WINDOW_ROUNDS) $(CLOCK_WINDOW_PARTITION) $(CLOCK_WINDOW_CONTEXT))
	@test -f $(TOP_ECO_DONE) || { echo "window: the top ECO has no record ($(TOP_ECO_DONE))"; exit 1; }; \
	record="$$(sha1sum < $(TOP_ECO_DONE) | cut -d' ' -f1)"; \
	input="$$(cat $(TOP_WINDOW_SCRIPTS) $(TOP_WINDOW_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	current="$$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)"; \
	if [ -f $(TOP_WINDOW_DONE) ] && [ "$$record $$input $$current" = "$$(cat $(TOP_WINDOW_DONE))" ]; then \
	    echo "window: $(TOP_RUN)/6_final.odb is already the window round's output"; exit 0; fi; \
	if [ -f $(TOP_WINDOW_DONE) ] && [ "$$record $$input" = "$$(cut -d' ' -f1,2 $(TOP_WINDOW_DONE))" ] && \
	   $(call later_output,$(TOP_ROUND_DONE) $(TOP_PORT_HOLD_DONE)); then \
	    echo "window: $(TOP_RUN)/6_final.odb is a later step's output in this pass"; exit 0; fi; \
	if [ "$$current" != "$$(cut -d' ' -f4 $(TOP_ECO_DONE))" ] && \
	   ! { [ -f $(TOP_WINDOW_DONE) ] && [ "$$record $$current" = "$$(cut -d' ' -f1,3 $(TOP_WINDOW_DONE))" ]; }; then \
	    echo "window: $(TOP_RUN)/6_final.odb is neither the top ECO's output nor a window round's on it"; exit 1; fi; \
	rm -f $(TOP_WINDOW_DONE) $(TOP_WINDOW_SWAPS); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-window-top && \
	$(TOP_WINDOW_SETUP) CORNERS=slow RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup.tcl RUN_LOG_NAME_STEM=6_0_setup_swaps run && \
	$(TOP_WINDOW_SETUP) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup_hold.tcl RUN_LOG_NAME_STEM=6_0_setup_hold run && \
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-6_report do-gds && $(call settle_final,$(TOP_RUN)) && \
	echo "$$record $$input $$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)" > $(TOP_WINDOW_DONE)

# PORT REGISTERS' CLOCK WINDOW
# The edge and result port registers must sit within 15 ps of the published insertion at SS and
# at FF. Route 7's leaves were balanced on the flow's estimated clock wires, and on sign-off's
# extraction 184 port registers lay outside at SS (the drain merge's, early) and 209 at FF (the
# edge input's, late), the spine's wires weighing more at FF against the partitions' cells. Each
# round measures both corners flat on sign-off's extraction (flow/lib/clock_window.tcl, the two
# side by side) and moves each leaf outside the window by one flavour step of the leaf or of its
# delay buffer (flow/lib/clock_window.py); the swaps keep every wire, so only the final report
# and GDS are written again (flow/lib/clock_window_apply.tcl). The flat sessions read the
# partition's sign-off netlist and extraction and its extractions under the top's straps.
# CLOCK_WINDOW_RUN names the top's variant, CLOCK_WINDOW_SIGNOFF the configuration that extracts it.
CLOCK_WINDOW_RUN     ?= $(TOP_RUN)
CLOCK_WINDOW_SIGNOFF ?= signoff/voxelizer.toml
CLOCK_WINDOW_WORK    ?= $(FLOW_WORK)/eco/clock_window
CLOCK_WINDOW_ORFS    ?= $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG)
CLOCK_WINDOW_ROUNDS  ?= 5
CLOCK_WINDOW_PARTITION ?= build/signoff/voxel_partition
CLOCK_WINDOW_CONTEXT   ?= build/checks/context
CLOCK_WINDOW_SPEFS = u_partition_sw $(CLOCK_WINDOW_CONTEXT)/straps_R0.spef u_partition_se $(CLOCK_WINDOW_CONTEXT)/straps_MY.spef \
                     u_partition_nw $(CLOCK_WINDOW_CONTEXT)/straps_MX.spef u_partition_ne $(CLOCK_WINDOW_CONTEXT)/straps_R180.spef
# $(call clock_window,CORNER,ROUND)
clock_window = PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_DESIGN=voxelizer \
    FLAT_SDC=constraints/voxelizer.func.sdc FLAT_BLOCK_SPEFS="$(CLOCK_WINDOW_SPEFS)" \
    FLAT_NETLISTS="$(CLOCK_WINDOW_PARTITION)/layout/final.v $(CLOCK_WINDOW_WORK)/voxelizer.v" \
    FLAT_BLOCK_INSTANCES="u_partition_sw u_partition_se u_partition_nw u_partition_ne" \
    FLAT_SPEF=$(CLOCK_WINDOW_WORK)/parasitics/parasitics/$(1).spef \
    FLAT_BLOCK_SPEF=$(CLOCK_WINDOW_PARTITION)/parasitics/$(1).spef \
    CLOCK_WINDOW_SWAPS=$(CLOCK_WINDOW_WORK)/swaps CLOCK_WINDOW_STATS=$(CLOCK_WINDOW_WORK)/$(1)_$(2).stats \
    CLOCK_WINDOW_CHAINS=$(CLOCK_WINDOW_WORK)/$(1)_$(2).chains CLOCK_WINDOW_BRANCHES=$(CLOCK_WINDOW_WORK)/$(1)_$(2).branches \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit flow/lib/clock_window.tcl > $(CLOCK_WINDOW_WORK)/$(1)_$(2).log 2>&1

# CLOCK_WINDOW_CONTEXT_ARGS passes the partition's database and rules to the context extraction.
CLOCK_WINDOW_SIGNOFF_ARGS ?=
CLOCK_WINDOW_CONTEXT_ARGS ?=

clock-window-top:
	rm -rf $(CLOCK_WINDOW_WORK)
	mkdir -p $(CLOCK_WINDOW_WORK)
	signoff run $(CLOCK_WINDOW_SIGNOFF) $(CLOCK_WINDOW_SIGNOFF_ARGS) --only parasitics --out $(CLOCK_WINDOW_WORK)/parasitics -j 4
	cp $(CLOCK_WINDOW_RUN)/6_final.v $(CLOCK_WINDOW_WORK)/voxelizer.v
	$(MAKE) -f Makefile context-extraction CONTEXT_OUT=$(CLOCK_WINDOW_CONTEXT) $(CLOCK_WINDOW_CONTEXT_ARGS)
	@round=1; \
	while true; do \
	    ( $(call clock_window,SS,$$round) ) & ss=$$!; ( $(call clock_window,FF,$$round) ) & ff=$$!; \
	    wait $$ss || { tail -5 $(CLOCK_WINDOW_WORK)/SS_$$round.log; exit 1; }; \
	    wait $$ff || { tail -5 $(CLOCK_WINDOW_WORK)/FF_$$round.log; exit 1; }; \
	    grep -h '^clock_window' $(CLOCK_WINDOW_WORK)/SS_$$round.log $(CLOCK_WINDOW_WORK)/FF_$$round.log; \
	    if [ $$round -gt $(CLOCK_WINDOW_ROUNDS) ]; then echo "clock_window: stopped after $(CLOCK_WINDOW_ROUNDS) rounds"; break; fi; \
	    python3 flow/lib/clock_window.py --ss $(CLOCK_WINDOW_WORK)/SS_$$round.stats --ff $(CLOCK_WINDOW_WORK)/FF_$$round.stats \
	        --swaps $(CLOCK_WINDOW_WORK)/swaps --history $(CLOCK_WINDOW_WORK)/history.json \
	        --branches $(CLOCK_WINDOW_WORK)/SS_$$round.branches $(CLOCK_WINDOW_WORK)/FF_$$round.branches; status=$$?; \
	    if [ $$status -eq 3 ]; then break; fi; \
	    if [ $$status -ne 0 ]; then exit 1; fi; \
	    round=$$((round + 1)); \
	done
	if [ -s $(CLOCK_WINDOW_WORK)/swaps ]; then \
	    $(CLOCK_WINDOW_ORFS) CLOCK_WINDOW_SWAPS=$(abspath $(CLOCK_WINDOW_WORK))/swaps \
	        RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/clock_window_apply.tcl RUN_LOG_NAME_STEM=6_0_clock_window run && \
	    $(CLOCK_WINDOW_ORFS) do-6_report do-gds && $(call settle_final,$(CLOCK_WINDOW_RUN)); \
	else echo "clock_window: no leaf to move"; fi

# Before a round that reroutes (the kit-update ECO): one measurement on an extraction already made
# (CLOCK_WINDOW_SPEF, a sign-off parasitics folder), the delay buffers to remove, in
# $(CLOCK_WINDOW_WORK)/removals (a late leaf's own, and those ahead of a branch buffer whose leaves
# are late), and the delay buffers to move to the midpoint of their long input wires, in
# $(CLOCK_WINDOW_WORK)/moves.
CLOCK_WINDOW_SPEF ?=
clock-window-removals:
	test -d "$(CLOCK_WINDOW_SPEF)/parasitics"
	rm -rf $(CLOCK_WINDOW_WORK)
	mkdir -p $(CLOCK_WINDOW_WORK)/parasitics
	ln -s $(abspath $(CLOCK_WINDOW_SPEF))/parasitics $(CLOCK_WINDOW_WORK)/parasitics/parasitics
	cp $(CLOCK_WINDOW_RUN)/6_final.v $(CLOCK_WINDOW_WORK)/voxelizer.v
	$(MAKE) -f Makefile context-extraction CONTEXT_OUT=$(CLOCK_WINDOW_CONTEXT) $(CLOCK_WINDOW_CONTEXT_ARGS)
	@( $(call clock_window,SS,0) ) & ss=$$!; ( $(call clock_window,FF,0) ) & ff=$$!; \
	wait $$ss || { tail -5 $(CLOCK_WINDOW_WORK)/SS_0.log; exit 1; }; \
	wait $$ff || { tail -5 $(CLOCK_WINDOW_WORK)/FF_0.log; exit 1; }; \
	grep -h '^clock_window' $(CLOCK_WINDOW_WORK)/SS_0.log $(CLOCK_WINDOW_WORK)/FF_0.log
	python3 flow/lib/clock_window.py --ss $(CLOCK_WINDOW_WORK)/SS_0.stats --ff $(CLOCK_WINDOW_WORK)/FF_0.stats \
	    --swaps $(CLOCK_WINDOW_WORK)/swaps --history $(CLOCK_WINDOW_WORK)/history.json --removals $(CLOCK_WINDOW_WORK)/removals \
	    --chains $(CLOCK_WINDOW_WORK)/FF_0.chains --moves $(CLOCK_WINDOW_WORK)/moves \
	    --branches $(CLOCK_WINDOW_WORK)/SS_0.branches $(CLOCK_WINDOW_WORK)/FF_0.branches

# PORT REGISTERS' CLOCK ROUND ON A ROUTED STOCK TOP
# The kit-update ECO's clock moves on the stock kit: sign-off's extraction of the routed top, one
# flat measurement that chooses the delay buffers to remove and to move (clock-window-removals),
# a repair round on the stock kit that makes them and routes their nets (flow/lib/eco_kit.tcl
# with ECO_STOCK_KIT = 1), the flavour rounds on the result (clock-window-top), and the setup
# mend by threshold swaps checked for hold at FF. CLOCK_ROUND_RUN names the top's variant and
# CLOCK_ROUND_SIGNOFF the configuration that reads it.
CLOCK_ROUND_VARIANT ?= base
CLOCK_ROUND_RUN      = $(FLOW_RESULTS)/voxelizer/$(CLOCK_ROUND_VARIANT)
CLOCK_ROUND_SIGNOFF ?= signoff/voxelizer.toml
CLOCK_ROUND_WORK     = $(FLOW_WORK)/eco/clock_round_$(CLOCK_ROUND_VARIANT)
CLOCK_ROUND_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(CLOCK_ROUND_VARIANT)
# The round also moves each reach buffer of the tree more than CLOCK_ROUND_REACH um from its
# driver towards the midpoint of that wire (KIT_REACH_MOVE in flow/lib/eco_kit.tcl); the tree's
# reach rule (CLOCK_REACH in the top's config.mk) leaves them at the centre of their far leaves.
CLOCK_ROUND_REACH   ?= 80

# The measurement and the flavour rounds are the window stage's, with its variables set here.
clock-round-removals clock-round-window: CLOCK_WINDOW_RUN = $(CLOCK_ROUND_RUN)
clock-round-removals clock-round-window: CLOCK_WINDOW_SIGNOFF = $(CLOCK_ROUND_SIGNOFF)
clock-round-removals clock-round-window: CLOCK_WINDOW_ORFS = $(CLOCK_ROUND_ORFS)
clock-round-removals: CLOCK_WINDOW_SPEF = $(CLOCK_ROUND_WORK)/parasitics
clock-round-removals: CLOCK_WINDOW_WORK = $(CLOCK_ROUND_WORK)/measure
clock-round-removals: clock-window-removals
clock-round-window: CLOCK_WINDOW_WORK = $(CLOCK_ROUND_WORK)/window
clock-round-window: clock-window-top

clock-round-top:
	rm -rf $(CLOCK_ROUND_WORK)
	mkdir -p $(CLOCK_ROUND_WORK)
	signoff run $(CLOCK_ROUND_SIGNOFF) --only parasitics --out $(CLOCK_ROUND_WORK)/parasitics -j 4
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-round-removals
	$(CLOCK_ROUND_ORFS) ECO_STOCK_KIT=1 KIT_ECO_SETUP_MARGIN=5 KIT_ECO_HOLD_MARGIN=10 KIT_REACH_MOVE=$(CLOCK_ROUND_REACH) \
	    KIT_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R ECO_SPEF_DIR=$(abspath $(CLOCK_ROUND_WORK))/parasitics/parasitics \
	    KIT_CLOCK_REMOVALS=$(abspath $(CLOCK_ROUND_WORK))/measure/removals \
	    KIT_CLOCK_MOVES=$(abspath $(CLOCK_ROUND_WORK))/measure/moves \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_kit.tcl RUN_LOG_NAME_STEM=6_0_clock_round run
	$(CLOCK_ROUND_ORFS) do-6_report do-gds
	$(call settle_final,$(CLOCK_ROUND_RUN))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-round-window
	$(CLOCK_ROUND_ORFS) ECO_SPEF_DIR=$(abspath $(CLOCK_ROUND_WORK))/window/parasitics/parasitics \
	    ECO_SWAP_FILE=$(abspath $(CLOCK_ROUND_WORK))/setup_swaps ECO_SETUP_MARGIN=3 ECO_HOLD_FLOOR=2 \
	    CORNERS=slow RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup.tcl RUN_LOG_NAME_STEM=6_0_setup_swaps run
	$(CLOCK_ROUND_ORFS) ECO_SPEF_DIR=$(abspath $(CLOCK_ROUND_WORK))/window/parasitics/parasitics \
	    ECO_SWAP_FILE=$(abspath $(CLOCK_ROUND_WORK))/setup_swaps ECO_SETUP_MARGIN=3 ECO_HOLD_FLOOR=2 \
	    CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_vt_setup_hold.tcl RUN_LOG_NAME_STEM=6_0_setup_hold run
	$(CLOCK_ROUND_ORFS) do-6_report do-gds
	$(call settle_final,$(CLOCK_ROUND_RUN))


# THE STOCK TOP'S CLOCK ROUND IN THE STOCK PASS
# The top from the mended RTL left 264 port registers outside the window at FF after its window
# round (the edge input's leaves up to +52.8 ps), and sign-off missed hold at FF by 19.5 ps from
# edge_data into the skid registers on those leaves: the flow's balance gave them delay buffers on
# estimated wires, and a flavour step moves a leaf under 2 ps at FF. The clock round above takes
# those buffers out or moves them, as the kit-update ECO does, and repairs on the stock kit. The
# done file keeps the digests of the window round's record, of these scripts and settings, and of
# the output, so that 'make signoff' taken up again does not run the round on its own result.
# When its scripts or settings change, a database that is already the port hold mend's output
# takes the new round on top of it, and the port hold mend then runs again on the round's output.
TOP_ROUND_DONE    := $(FLOW_WORK)/eco/voxelizer_clock_round.done
TOP_ROUND_SCRIPTS  = flow/lib/eco_kit.tcl flow/lib/eco_kit_common.tcl flow/lib/clock_window.tcl flow/lib/clock_window.py \
                     flow/lib/clock_window_apply.tcl flow/lib/clock_moves.tcl flow/lib/eco_vt_setup.tcl \
                     flow/lib/eco_vt_setup_hold.tcl flow/lib/eco_swaps.tcl flow/lib/eco_session.tcl flow/lib/eco_route.tcl

round-top:
	$(shell mkdir -p $(dir $(TOP_ROUND_DONE)))$(file >$(TOP_ROUND_DONE).settings,$(CLOCK_ROUND_ORFS) $(CLOCK_WINDOW_ROUNDS) $(CLOCK_WINDOW_PARTITION) $(CLOCK_WINDOW_CONTEXT))
	@test -f $(TOP_WINDOW_DONE) || { echo "round: the window round has no record ($(TOP_WINDOW_DONE))"; exit 1; }; \
	record="$$(sha1sum < $(TOP_WINDOW_DONE) | cut -d' ' -f1)"; \
	input="$$(cat $(TOP_ROUND_SCRIPTS) $(TOP_ROUND_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	current="$$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)"; \
	if [ -f $(TOP_ROUND_DONE) ] && [ "$$record $$input $$current" = "$$(cat $(TOP_ROUND_DONE))" ]; then \
	    echo "round: $(TOP_RUN)/6_final.odb is already the clock round's output"; exit 0; fi; \
	if [ -f $(TOP_ROUND_DONE) ] && [ "$$record $$input" = "$$(cut -d' ' -f1,2 $(TOP_ROUND_DONE))" ] && \
	   $(call later_output,$(TOP_PORT_HOLD_DONE)); then \
	    echo "round: $(TOP_RUN)/6_final.odb is a later step's output in this pass"; exit 0; fi; \
	if [ "$$current" != "$$(cut -d' ' -f3 $(TOP_WINDOW_DONE))" ] && ! $(call later_output,$(TOP_PORT_HOLD_DONE)); then \
	    echo "round: $(TOP_RUN)/6_final.odb is neither the window round's output nor the port hold mend's on it"; exit 1; fi; \
	rm -f $(TOP_ROUND_DONE); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-round-top CLOCK_ROUND_VARIANT=base && \
	echo "$$record $$input $$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)" > $(TOP_ROUND_DONE)

# HOLD FROM THE DATA INPUT PORTS (flow/lib/eco_port_hold.tcl), after the clock round: sign-off's
# extraction and its FF constraints of the round's output, delay cells on each data port's own
# branch into the endpoints under the margin, at FF alone. Then HOLD AT SS (flow/lib/eco_ss_hold.tcl),
# once for each sign-off mode in that run's SS constraints: delay cells into every endpoint under
# the SS margin, each kept only where setup through it stays above its margin. The done file
# keeps the digests of the clock round's record, of the scripts and settings, and of the output.
TOP_PORT_HOLD_WORK  := $(FLOW_WORK)/eco/voxelizer_port_hold
TOP_PORT_HOLD_DONE  := $(FLOW_WORK)/eco/voxelizer_port_hold.done
TOP_PORT_HOLD_RUN    = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) ECO_HOLD_MARGIN=10 ECO_MOST=3 \
                       ECO_PORT_PATTERNS='edge_valid edge_data* result_ready' ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R \
                       ECO_SPEF_DIR=$(abspath $(TOP_PORT_HOLD_WORK))/parasitics \
                       ECO_SDC=$(abspath $(TOP_PORT_HOLD_WORK))/timing/func/FF/effective.sdc
TOP_SS_HOLD_RUN      = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=3 ECO_MOST=3 \
                       ECO_DELAY_CELL=HB1xp67_ASAP7_75t_R ECO_CELL_PREFIX=eco_ss_hold \
                       ECO_SPEF_DIR=$(abspath $(TOP_PORT_HOLD_WORK))/parasitics
TOP_PORT_HOLD_SCRIPTS = flow/lib/eco_port_hold.tcl flow/lib/eco_ss_hold.tcl flow/lib/eco_swaps.tcl \
                        flow/lib/eco_route.tcl flow/lib/eco_session.tcl
# $(call ss_hold,RUN,WORK,RESULTS_ORFS): the SS session of each mode, each followed by the report
# step that makes its output the next session's 6_final.odb
ss_hold = for mode in func shift; do \
	    test -f $(2)/timing/$$mode/SS/effective.sdc || { echo "hold at SS: sign-off wrote no $$mode SS constraints"; exit 1; }; \
	    $(1) ECO_SDC=$(abspath $(2))/timing/$$mode/SS/effective.sdc CORNERS=slow \
	        RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_ss_hold.tcl RUN_LOG_NAME_STEM=6_0_ss_hold_$$mode run && \
	    $(3) do-6_report || exit 1; \
	done

porthold-top:
	$(shell mkdir -p $(dir $(TOP_PORT_HOLD_DONE)))$(file >$(TOP_PORT_HOLD_DONE).settings,$(TOP_PORT_HOLD_RUN) $(TOP_SS_HOLD_RUN))
	@test -f $(TOP_ROUND_DONE) || { echo "porthold: the clock round has no record ($(TOP_ROUND_DONE))"; exit 1; }; \
	record="$$(sha1sum < $(TOP_ROUND_DONE) | cut -d' ' -f1)"; \
	input="$$(cat $(TOP_PORT_HOLD_SCRIPTS) $(TOP_PORT_HOLD_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	current="$$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)"; \
	if [ -f $(TOP_PORT_HOLD_DONE) ] && [ "$$record $$input $$current" = "$$(cat $(TOP_PORT_HOLD_DONE))" ]; then \
	    echo "porthold: $(TOP_RUN)/6_final.odb is already the port hold mend's output"; exit 0; fi; \
	if [ "$$current" != "$$(cut -d' ' -f3 $(TOP_ROUND_DONE))" ]; then \
	    echo "porthold: $(TOP_RUN)/6_final.odb is not the clock round's output"; exit 1; fi; \
	rm -rf $(TOP_PORT_HOLD_DONE) $(TOP_PORT_HOLD_WORK); \
	signoff run signoff/voxelizer.toml --only parasitics,slack --out $(TOP_PORT_HOLD_WORK) -j 4; \
	test -f $(TOP_PORT_HOLD_WORK)/timing/func/FF/effective.sdc || { echo "porthold: sign-off wrote no FF constraints"; exit 1; }; \
	$(TOP_PORT_HOLD_RUN) CORNERS=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/eco_port_hold.tcl RUN_LOG_NAME_STEM=6_0_port_hold run && \
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-6_report && \
	{ $(call ss_hold,$(TOP_SS_HOLD_RUN),$(TOP_PORT_HOLD_WORK),$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG)) } && \
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) do-gds && $(call settle_final,$(TOP_RUN)) && \
	echo "$$record $$input $$(sha1sum < $(TOP_RUN)/6_final.odb | cut -d' ' -f1)" > $(TOP_PORT_HOLD_DONE)

# TOP
synth-top: abstract-partition
	$(top_views)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) synth

floorplan-top: synth-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) floorplan

place-top: floorplan-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) place

# PLACED TIMING
report-partition: place-partition
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) REPORT_ODB=$(PARTITION_RUN)/3_place.odb \
	    REPORT_SDC=constraints/voxel_partition.func.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place run

report-top: place-top
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) REPORT_ODB=$(TOP_RUN)/3_place.odb \
	    REPORT_SDC=constraints/voxelizer.func.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place run

# EARLY CONSTRAINTS
early-partition: place-partition
	signoff run signoff/voxel_partition.toml --early $(PARTITION_RUN)/3_place.odb

early-top: synth-top
	signoff run signoff/voxelizer.toml --early $(TOP_RUN)/1_2_yosys.v

# FLOORPLAN AND SCAN
CHECK_FLOORPLAN = openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

check-floorplan-partition: place-partition
	CHECK_LEVEL=partition CHECK_ODB=$(PARTITION_RUN)/3_place.odb CHECK_CONFIG=$(PARTITION_CONFIG) \
	    $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_partition.log 2>&1; \
	    status=$$?; cat $(FLOW_LOGS)/check_floorplan_partition.log; exit $$status

check-floorplan-top: place-top
	CHECK_LEVEL=top CHECK_ODB=$(TOP_RUN)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) \
	    $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_top.log 2>&1; \
	    status=$$?; cat $(FLOW_LOGS)/check_floorplan_top.log; exit $$status

# The check must reject a partition with a turned macro, a pin off its edge and a broken chain.
check-floorplan-fault: place-partition
	mkdir -p $(FLOW_WORK)/fault
	DAMAGE_SOURCE=$(PARTITION_RUN)/3_place.odb DAMAGE_TARGET=$(FLOW_WORK)/fault/damaged.odb \
	    openroad -exit -no_init scripts/damage_floorplan.tcl
	if CHECK_LEVEL=partition CHECK_ODB=$(FLOW_WORK)/fault/damaged.odb CHECK_CONFIG=$(PARTITION_CONFIG) \
	    $(CHECK_FLOORPLAN) > $(FLOW_WORK)/fault/check.log 2>&1; then \
	    echo "check_floorplan passed a damaged partition"; exit 1; fi
	grep -q "FAIL macros" $(FLOW_WORK)/fault/check.log
	grep -q "FAIL pins" $(FLOW_WORK)/fault/check.log
	grep -q "FAIL chains" $(FLOW_WORK)/fault/check.log
	@echo "check_floorplan rejected the damaged partition"

# CI
ci-flow:
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) synth
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) floorplan
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) 3_3_place_gp
	$(ORFS) DESIGN_CONFIG=$(PARTITION_CONFIG) GATE_ODB=$(PARTITION_RUN)/3_3_place_gp.odb \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=gate run
