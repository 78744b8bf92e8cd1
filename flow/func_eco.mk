include flow/kit/kit.mk

FUNC_ECO_WORK     ?= build/func_eco/eco
FUNC_ECO_VARIANT  := func_eco
FUNC_ECO_RUN      := $(FLOW_RESULTS)/voxelizer/$(FUNC_ECO_VARIANT)
FUNC_ECO_START    := $(FLOW_RESULTS)/voxelizer/kit_eco
FUNC_ECO_NETLIST  ?= $(FLOW_RESULTS)/voxelizer/func_synth/1_2_yosys.v
FUNC_ECO_PATCH     = $(FUNC_ECO_WORK)/patch.tcl

# The registers whose next state release 1.1 changes, by their names without the cell suffix
FUNC_ECO_REGISTERS = u_front_end.u_edge_input.reserved_seen u_register_bridge.u_register_core.error[2] \
                     u_register_bridge.u_register_core.core_rdata[2]

# The top's kit-update ECO at eight threads, fixed so that a run repeats, on the updated kit's
# Liberty, layer RC and extraction rules and the partition's kit-update views
FUNC_ECO_CORES := 8
FUNC_ECO_ORFS   = $(KIT_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(FUNC_ECO_VARIANT) NUM_CORES=$(FUNC_ECO_CORES) \
                  PARTITION_RUN=$(abspath $(KIT_PARTITION_RUN))

.PHONY: func-eco-top func-eco-top-run func-eco-cones func-eco-edit func-eco-final func-eco-timing func-eco-diff

# CONES OF THE PATCHED NETLIST
func-eco-cones:
	mkdir -p $(FUNC_ECO_WORK)
	$(FUNC_ECO_ORFS) FUNC_ECO_NETLIST=$(abspath $(FUNC_ECO_NETLIST)) FUNC_ECO_PATCH=$(abspath $(FUNC_ECO_PATCH)) \
	    FUNC_ECO_REGISTERS='$(FUNC_ECO_REGISTERS)' \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/func_eco_cones.tcl RUN_LOG_NAME_STEM=6_0_func_eco_cones run

FUNC_ECO_LIBERTY = $(sort $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(abspath $(KIT_DIR))/lib/NLDM/asap7sc7p5t_$(group)_*_SS_nldm_*)))
FUNC_ECO_COPIED     = u_front_end.u_edge_input.reserved_seen
FUNC_ECO_NEIGHBOURS = u_front_end.u_edge_input.reserved_seen u_front_end.u_edge_input.*_record* \
                      u_register_bridge.u_register_core.error[2] u_register_bridge.u_register_core.error[1]
# The router may move a neighbour's wires to clear a fault beside the new ones, whatever the
# neighbour's wire status. Each full run of the stage moved one such net (_14620_, in the register
# core beside error[2]). The timing step checks those nets' paths with the ECO's own, and more
# than two stop the stage.
FUNC_ECO_OTHER_NETS = 2
FUNC_ECO_MARGINS    = FUNC_ECO_SETUP_MARGIN=10 FUNC_ECO_HOLD_MARGIN=15 FUNC_ECO_DELAY_CELL=HB4xp67_ASAP7_75t_R \
                      FUNC_ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L
FUNC_ECO_SETTINGS = FUNC_ECO_WORK=$(abspath $(FUNC_ECO_WORK)) FUNC_ECO_PATCH=$(abspath $(FUNC_ECO_PATCH)) \
                    FUNC_ECO_SPEF=$(abspath $(FUNC_ECO_START))/6_final.spef FUNC_ECO_LIBERTY='$(FUNC_ECO_LIBERTY)' \
                    FUNC_ECO_COPIED='$(FUNC_ECO_COPIED)' FUNC_ECO_NEIGHBOURS='$(FUNC_ECO_NEIGHBOURS)' \
                    FUNC_ECO_OTHER_NETS=$(FUNC_ECO_OTHER_NETS) $(FUNC_ECO_MARGINS)

# THE ECO
# The stage starts again whenever the kit-update top, its extraction, the patched netlist, the
# kit update, the partition's views, these scripts or their settings change, and otherwise leaves
# its output as it is. The digests of the inputs and of the output are kept in FUNC_ECO_DONE.
FUNC_ECO_DONE    = $(FUNC_ECO_WORK)/func_eco.done
FUNC_ECO_SCRIPTS = flow/func_eco.mk flow/lib/func_eco.tcl flow/lib/func_eco_common.tcl flow/lib/func_eco_cones.tcl \
                   flow/lib/func_eco_prove.tcl flow/lib/func_eco_timing.tcl flow/lib/func_eco_diff.tcl \
                   flow/lib/eco_route.tcl flow/lib/eco_kit_common.tcl flow/lib/scan.tcl
FUNC_ECO_INPUTS  = $(FUNC_ECO_START)/6_final.odb $(FUNC_ECO_START)/6_final.spef $(FUNC_ECO_NETLIST) \
                   $(KIT_DIR)/kit_update.txt $(KIT_PARTITION_VIEWS) $(FUNC_ECO_SCRIPTS)

func-eco-top:
	$(shell mkdir -p $(FUNC_ECO_WORK))$(file >$(FUNC_ECO_DONE).settings,$(FUNC_ECO_ORFS) $(FUNC_ECO_SETTINGS) $(FUNC_ECO_REGISTERS))
	@input="$$(cat $(FUNC_ECO_INPUTS) $(FUNC_ECO_DONE).settings | sha1sum)"; \
	if [ -f $(FUNC_ECO_DONE) ] && [ -f $(FUNC_ECO_RUN)/6_final.odb ] && \
	   [ "$$input $$(sha1sum < $(FUNC_ECO_RUN)/6_final.odb)" = "$$(cat $(FUNC_ECO_DONE))" ]; then \
	    echo "func_eco: $(FUNC_ECO_RUN)/6_final.odb is already the functional ECO of the kit-update top"; exit 0; fi; \
	rm -f $(FUNC_ECO_DONE); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-top-run && \
	echo "$$input $$(sha1sum < $(FUNC_ECO_RUN)/6_final.odb)" > $(FUNC_ECO_DONE)

func-eco-top-run:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-edit
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-timing
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-diff

# The kit-update top's database and constraints are copied into the variant, and the ECO session
# writes 6_1_fill.odb there (flow/lib/func_eco.tcl).
func-eco-edit:
	test -s $(FUNC_ECO_NETLIST)
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/voxelizer/$(FUNC_ECO_VARIANT))
	rm -f $(addprefix $(FUNC_ECO_WORK)/,patch.tcl cells_added.txt cells_removed.txt removed_fillers.txt \
	          nets_rerouted.txt scan_chains.log cone_patch.v cone_database.v cone_equivalence.log)
	mkdir -p $(FUNC_ECO_RUN) $(FUNC_ECO_WORK)
	cp $(addprefix $(FUNC_ECO_START)/,6_final.odb 6_final.sdc 6_1_fill.sdc) $(FUNC_ECO_RUN)/
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) func-eco-cones
	$(FUNC_ECO_ORFS) $(FUNC_ECO_SETTINGS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/func_eco.tcl RUN_LOG_NAME_STEM=6_0_func_eco run

func-eco-final:
	$(FUNC_ECO_ORFS) do-6_report do-gds
	$(call settle_final,$(FUNC_ECO_RUN))

# TIMING THROUGH THE ECO
# One session a corner and a mode, on the final report's extraction with the updated rules: the
# kit-update top before the ECO, and the ECO's own database, whose paths through new cells and
# changed nets must meet setup and hold, with no slew, capacitance or fanout fault on those nets
# (flow/lib/func_eco_timing.tcl). Two corners of both databases run side by side.
FUNC_TIMING_WORK = $(FUNC_ECO_WORK)/timing
FUNC_TIMING = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(abspath $(KIT_DIR)) \
              FUNC_TIMING_PARTITION=$(KIT_PARTITION_RUN)/voxel_partition FUNC_TIMING_NETS=$(FUNC_ECO_WORK)/nets_rerouted.txt \
              timeout 3600 sta -no_init -no_splash -threads 1 -exit flow/lib/func_eco_timing.tcl
# $(call func_timing,LABEL,RUN,CELLS,VERDICT,CORNER,MODE)
func_timing = FUNC_TIMING_LABEL=$(1) FUNC_TIMING_RUN=$(2) FUNC_TIMING_CELLS=$(3) FUNC_TIMING_VERDICT=$(4) \
              FUNC_TIMING_CORNER=$(5) FUNC_TIMING_MODE=$(6) FUNC_TIMING_OUT=$(FUNC_TIMING_WORK)/$(1)_$(5)_$(6).stats \
              $(FUNC_TIMING) > $(FUNC_TIMING_WORK)/$(1)_$(5)_$(6).log 2>&1

func-eco-timing:
	rm -rf $(FUNC_TIMING_WORK)
	mkdir -p $(FUNC_TIMING_WORK)
	@status=0; \
	for mode in func shift; do \
	    pids=""; \
	    for corner in SS FF; do \
	        ( $(call func_timing,before,$(FUNC_ECO_START),,0,$${corner},$${mode}) ) & pids="$$pids $$!"; \
	        ( $(call func_timing,after,$(FUNC_ECO_RUN),$(FUNC_ECO_WORK)/cells_added.txt,1,$${corner},$${mode}) ) & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h '^func_eco timing\|^FAIL\|^PASS\|^Error' $(FUNC_TIMING_WORK)/*.log | tee $(FUNC_ECO_WORK)/timing.txt; \
	exit $$status

# INSTANCES ADDED, RESIZED AND REMOVED
# Against the kit-update top, by name and by type, held to the ECO's own record
func-eco-diff:
	@KIT_DIR=$(KIT_DIR) START_ODB=$(FUNC_ECO_START)/6_final.odb ECO_ODB=$(FUNC_ECO_RUN)/6_final.odb \
	    FUNC_ECO_ADDED=$(FUNC_ECO_WORK)/cells_added.txt FUNC_ECO_REMOVED=$(FUNC_ECO_WORK)/cells_removed.txt \
	    FUNC_ECO_FILLERS=$(FUNC_ECO_WORK)/removed_fillers.txt \
	    $(ODB_CHECK) flow/lib/func_eco_diff.tcl > $(FUNC_ECO_WORK)/eco_diff.log 2>&1; status=$$?; \
	$(QUIET) $(FUNC_ECO_WORK)/eco_diff.log; exit $$status

# CHECKS SEEN TO FAIL
FUNC_ECO_FAULT = $(FUNC_ECO_WORK)/fault
.PHONY: func-eco-faults func-eco-equivalence-fault func-eco-timing-fault func-eco-diff-fault

func-eco-faults: func-eco-equivalence-fault func-eco-timing-fault func-eco-diff-fault

# The first OR3 of the database's cones becomes an AND3, so the proof must fail
func-eco-equivalence-fault:
	rm -rf $(FUNC_ECO_FAULT)/equivalence
	mkdir -p $(FUNC_ECO_FAULT)/equivalence
	sed '0,/OR3x1_ASAP7_75t_R/s//AND3x1_ASAP7_75t_R/' $(FUNC_ECO_WORK)/cone_database.v > $(FUNC_ECO_FAULT)/equivalence/cone_database.v
	! cmp -s $(FUNC_ECO_WORK)/cone_database.v $(FUNC_ECO_FAULT)/equivalence/cone_database.v
	if FUNC_ECO_LIBERTY='$(FUNC_ECO_LIBERTY)' FUNC_ECO_GOLD=$(FUNC_ECO_WORK)/cone_patch.v \
	        FUNC_ECO_GATE=$(FUNC_ECO_FAULT)/equivalence/cone_database.v \
	        yosys -q -l $(FUNC_ECO_FAULT)/equivalence/prove.log -c flow/lib/func_eco_prove.tcl > /dev/null 2>&1; then \
	    echo "the cone proof passed a cone with an AND3 in place of an OR3"; exit 1; fi
	grep -q 'SAT proof finished - model found: FAIL' $(FUNC_ECO_FAULT)/equivalence/prove.log
	@echo "the cone proof rejected the damaged cone"

# The reserved bits arrive 500 ps later than their budget in a copy of the constraints, so the
# new cells' setup must fail at SS
func-eco-timing-fault: FUNC_TIMING_WORK = $(FUNC_ECO_FAULT)/timing
func-eco-timing-fault:
	rm -rf $(FUNC_ECO_FAULT)/timing
	mkdir -p $(FUNC_ECO_FAULT)/timing
	printf '%s\n' 'source $(PROJECT_ROOT)/constraints/voxelizer.func.sdc' \
	    'set_input_delay {*}[at_mean_arrival clk] -max 910 [get_ports {edge_data[245] edge_data[255]}]' \
	    > $(FUNC_ECO_FAULT)/timing/late_reserved.sdc
	if FUNC_TIMING_SDC=$(abspath $(FUNC_ECO_FAULT))/timing/late_reserved.sdc \
	        $(call func_timing,fault,$(FUNC_ECO_RUN),$(FUNC_ECO_WORK)/cells_added.txt,1,SS,func); then \
	    echo "the timing check passed reserved bits 500 ps late"; exit 1; fi
	grep '^FAIL' $(FUNC_TIMING_WORK)/fault_SS_func.log
	grep -q "^FAIL func_eco timing fault SS func: new cells' setup -" $(FUNC_TIMING_WORK)/fault_SS_func.log
	@echo "the timing check rejected the late reserved bits"

# A copy of the ECO database with one old cell on another drive, one tap removed and one
# inverter that the ECO's record does not name: the comparison must report all three.
define FUNC_DAMAGE_TCL
read_db $$::env(DAMAGE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$$block getInsts] {
    set name [[$$inst getMaster] getName]
    if {[regexp {^INVx1_ASAP7_75t_(\w+)$$} $$name -> flavour] && ![string match func_eco* [$$inst getName]] && \
        [$$inst swapMaster [$$db findMaster INVx2_ASAP7_75t_$$flavour]]} {
        puts "resized [$$inst getName] $$name"
        break
    }
}
foreach inst [$$block getInsts] {
    if {[[$$inst getMaster] getType] eq "CORE_WELLTAP"} {
        puts "removed [$$inst getName]"
        odb::dbInst_destroy $$inst
        break
    }
}
odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_R] func_eco_fault_inverter
puts "added func_eco_fault_inverter"
write_db $$::env(DAMAGE_TARGET)
endef
export FUNC_DAMAGE_TCL

func-eco-diff-fault:
	rm -rf $(FUNC_ECO_FAULT)/diff
	mkdir -p $(FUNC_ECO_FAULT)/diff
	printf '%s\n' "$$FUNC_DAMAGE_TCL" > $(FUNC_ECO_FAULT)/diff/damage.tcl
	DAMAGE_SOURCE=$(FUNC_ECO_RUN)/6_final.odb DAMAGE_TARGET=$(FUNC_ECO_FAULT)/diff/damaged.odb \
	    $(ODB_CHECK) $(FUNC_ECO_FAULT)/diff/damage.tcl > $(FUNC_ECO_FAULT)/diff/damage.log 2>&1
	grep -E '^(resized|removed|added)' $(FUNC_ECO_FAULT)/diff/damage.log
	if KIT_DIR=$(KIT_DIR) START_ODB=$(FUNC_ECO_START)/6_final.odb ECO_ODB=$(FUNC_ECO_FAULT)/diff/damaged.odb \
	        FUNC_ECO_ADDED=$(FUNC_ECO_WORK)/cells_added.txt FUNC_ECO_REMOVED=$(FUNC_ECO_WORK)/cells_removed.txt \
	        FUNC_ECO_FILLERS=$(FUNC_ECO_WORK)/removed_fillers.txt \
	        $(ODB_CHECK) flow/lib/func_eco_diff.tcl > $(FUNC_ECO_FAULT)/diff/diff.log 2>&1; then \
	    echo "the comparison passed a damaged ECO database"; exit 1; fi
	grep '^FAIL' $(FUNC_ECO_FAULT)/diff/diff.log
	grep -q 'added instances are not in the ECO' $(FUNC_ECO_FAULT)/diff/diff.log
	grep -q 'instances changed master' $(FUNC_ECO_FAULT)/diff/diff.log
	grep -q 'physical cells removed that are no fill' $(FUNC_ECO_FAULT)/diff/diff.log
	@echo "the comparison rejected the damaged ECO database"
