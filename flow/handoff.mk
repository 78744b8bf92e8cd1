# From the project root: make -f flow/handoff.mk handoff handoff-check
HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD           ?= build
FLOW_HOME       ?= /opt/orfs/flow

# VARIANT
# base is the stock build. The kit-update ECO writes its databases as kit_eco and its sign-off
# runs under the configuration's name with _eco.
HANDOFF_VARIANT        ?= base
HANDOFF_SIGNOFF_SUFFIX ?= $(if $(filter kit_eco,$(HANDOFF_VARIANT)),_eco)
HANDOFF_ROOT           := $(BUILD)/handoff$(if $(filter base,$(HANDOFF_VARIANT)),,/$(HANDOFF_VARIANT))
HANDOFF_WORK           := $(HANDOFF_ROOT)/work

HANDOFF_PARTITION_RESULTS := $(BUILD)/flow/results/asap7/voxel_partition/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS       := $(BUILD)/flow/results/asap7/voxelizer/$(HANDOFF_VARIANT)
HANDOFF_PARTITION_SIGNOFF := $(BUILD)/signoff/voxel_partition$(HANDOFF_SIGNOFF_SUFFIX)
HANDOFF_TOP_SIGNOFF       := $(BUILD)/signoff/voxelizer$(HANDOFF_SIGNOFF_SUFFIX)
HANDOFF_PARTITION_VIEWS   := $(HANDOFF_ROOT)/voxel_partition
HANDOFF_TOP_VIEWS         := $(HANDOFF_ROOT)/voxelizer

HANDOFF_CORNERS := slow typ fast
HANDOFF_PARTITION_LIBS  := $(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION_VIEWS)/voxel_partition_%.lib)
HANDOFF_PARTITION_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_PARTITION_VIEWS)/voxel_partition_%.spef)
HANDOFF_TOP_LIBS        := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_VIEWS)/voxelizer_%.lib)
HANDOFF_TOP_SPEFS       := $(HANDOFF_CORNERS:%=$(HANDOFF_TOP_VIEWS)/voxelizer_%.spef)

HANDOFF_PARTITION := $(addprefix $(HANDOFF_PARTITION_VIEWS)/voxel_partition,.gds .lef .v .func.sdc .shift.sdc) \
                     $(HANDOFF_PARTITION_LIBS) $(HANDOFF_PARTITION_SPEFS)
HANDOFF_TOP       := $(addprefix $(HANDOFF_TOP_VIEWS)/voxelizer,.gds .lef .v .func.sdc .shift.sdc) \
                     $(HANDOFF_TOP_LIBS) $(HANDOFF_TOP_SPEFS)

# Every OpenROAD session of the hand-off runs on two threads, one after another. The ORFS work
# folders go under the hand-off, so nothing is written into the flow's results. PARTITION_RUN
# points the top's configuration at the partition views of the same variant, the views themselves.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(HANDOFF_PROJECT) WORK_HOME=$(HANDOFF_WORK) \
               FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=2 \
               PARTITION_RUN=$(abspath $(HANDOFF_PARTITION_RESULTS)) PARTITION_VIEW_KIND=

.PHONY: handoff handoff-partition handoff-top handoff-check handoff-check-fault
.NOTPARALLEL: handoff handoff-partition handoff-top handoff-check handoff-check-fault

handoff: handoff-partition handoff-top
handoff-partition: $(HANDOFF_PARTITION)
handoff-top: $(HANDOFF_TOP)

# COPIES
# The partition's LEF and Liberty are the flow's own views, the ones the top was built and
# signed off with.
$(HANDOFF_PARTITION_VIEWS)/voxel_partition.gds: $(HANDOFF_PARTITION_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_VIEWS)/voxelizer.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PARTITION_VIEWS)/voxel_partition.lef $(HANDOFF_PARTITION_LIBS): $(HANDOFF_PARTITION_VIEWS)/%: $(HANDOFF_PARTITION_RESULTS)/%
	mkdir -p $(@D)
	cp $< $@

$(filter %.sdc,$(HANDOFF_PARTITION)): $(HANDOFF_PARTITION_VIEWS)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(filter %.sdc,$(HANDOFF_TOP)): $(HANDOFF_TOP_VIEWS)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# NETLISTS AND THE TOP'S ABSTRACT
$(HANDOFF_PARTITION_VIEWS)/voxel_partition.v: $(HANDOFF_PARTITION_RESULTS)/6_final.odb flow/lib/handoff_netlist.tcl
	mkdir -p $(@D)
	$(HANDOFF_ORFS) DESIGN_CONFIG=flow/voxel_partition/config.mk HANDOFF_ODB=$< HANDOFF_NETLIST=$@ \
	    RUN_SCRIPT=$(HANDOFF_PROJECT)/flow/lib/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run

$(HANDOFF_TOP_VIEWS)/voxelizer.v $(HANDOFF_TOP_VIEWS)/voxelizer.lef &: $(HANDOFF_TOP_RESULTS)/6_final.odb \
                                                         flow/lib/handoff_netlist.tcl
	mkdir -p $(@D)
	$(HANDOFF_ORFS) DESIGN_CONFIG=flow/voxelizer/config.mk HANDOFF_ODB=$< \
	    HANDOFF_NETLIST=$(HANDOFF_TOP_VIEWS)/voxelizer.v HANDOFF_LEF=$(HANDOFF_TOP_VIEWS)/voxelizer.lef \
	    RUN_SCRIPT=$(HANDOFF_PROJECT)/flow/lib/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run

# PARASITICS
# The SPEF of each corner is the sign-off run's own extraction when that run read this very
# database (its report holds the database's digest), and otherwise an extraction of our own with
# the flow's rules. The recipe prints which. Both use one rule set, so the corners' files are
# equal. The ECO passes its updated rules as HANDOFF_RCX_RULES.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_SIGNOFF_CORNERS := slow:SS typ:TT fast:FF

# $(call handoff_parasitics,DESIGN,CONFIG,RESULTS,SIGNOFF,VIEWS)
define handoff_parasitics
	mkdir -p $(5) $(HANDOFF_WORK)
	digest=$$(sha256sum < $(3)/6_final.odb | cut -d ' ' -f 1); \
	if [ -f $(4)/report.json ] && grep -qF "\"$(3)/6_final.odb\": \"$$digest\"" $(4)/report.json; then \
	    echo "$(1): parasitics from the sign-off run in $(4)"; \
	    for pair in $(HANDOFF_SIGNOFF_CORNERS); do \
	        cp $(4)/parasitics/$${pair#*:}.spef $(5)/$(1)_$${pair%:*}.spef || exit 1; \
	    done; \
	else \
	    echo "$(1): $(4) did not read this database, so it is extracted with $(HANDOFF_RCX_RULES)"; \
	    $(HANDOFF_ORFS) DESIGN_CONFIG=$(2) HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1).spef \
	        HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	        RUN_SCRIPT=$(HANDOFF_PROJECT)/flow/lib/handoff_extract.tcl RUN_LOG_NAME_STEM=handoff_extract run || exit 1; \
	    for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/$(1).spef $(5)/$(1)_$$corner.spef || exit 1; done; \
	fi
endef

$(HANDOFF_PARTITION_SPEFS) &: $(HANDOFF_PARTITION_RESULTS)/6_final.odb
	$(call handoff_parasitics,voxel_partition,flow/voxel_partition/config.mk,$(HANDOFF_PARTITION_RESULTS),$(HANDOFF_PARTITION_SIGNOFF),$(HANDOFF_PARTITION_VIEWS))

$(HANDOFF_TOP_SPEFS) &: $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(call handoff_parasitics,voxelizer,flow/voxelizer/config.mk,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_VIEWS))

# THE TOP'S TIMING MODELS
# write_timing_model would count the port driver into every arc, the clock's too, and the top's
# SDC sets it unconditionally, so the models are written from a copy without it.
HANDOFF_TOP_MODEL_SDC := $(HANDOFF_WORK)/voxelizer.model.sdc

$(HANDOFF_TOP_MODEL_SDC): constraints/voxelizer.func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	if grep -n set_driving_cell $@; then echo "$@ still sets a driving cell"; rm $@; exit 1; fi

# The top's configuration names no typical corner, so its list is given here.
HANDOFF_TOP_TYP_LIBS := $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(PARTITION_RUN)/voxel_partition_typ.lib

$(HANDOFF_TOP_VIEWS)/voxelizer_%.lib: $(HANDOFF_TOP_VIEWS)/voxelizer_%.spef $(HANDOFF_TOP_MODEL_SDC) \
                                     $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_PARTITION_RESULTS)/voxel_partition_%.lib \
                                     flow/lib/handoff_views.tcl
	$(HANDOFF_ORFS) DESIGN_CONFIG=flow/voxelizer/config.mk CORNERS=$* TYP_LIB_FILES='$(HANDOFF_TOP_TYP_LIBS)' \
	    HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_TOP_MODEL_SDC) \
	    HANDOFF_SPEF=$(HANDOFF_TOP_VIEWS)/voxelizer_$*.spef HANDOFF_LIB=$@ \
	    RUN_SCRIPT=$(HANDOFF_PROJECT)/flow/lib/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views_$* run

# CHECK
# Each level is read back against the kit's LEF, and the top against the partition's hand-off
# LEF. The check prints a PASS line only when every view passed.
HANDOFF_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_CELL_LEFS    := $(HANDOFF_PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                        $(foreach flavour,R L SL,$(HANDOFF_PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
HANDOFF_PARTITION_MACRO_LEFS := $(HANDOFF_PLATFORM_LEF)/fakeram_256x64.lef $(HANDOFF_PLATFORM_LEF)/fakeram_256x128.lef
HANDOFF_TOP_MACRO_LEFS       := $(HANDOFF_PLATFORM_LEF)/fakeram7_256x256.lef $(HANDOFF_PLATFORM_LEF)/fakeram7_64x256.lef \
                                $(HANDOFF_PLATFORM_LEF)/fakeram7_256x32.lef $(HANDOFF_PARTITION_VIEWS)/voxel_partition.lef

# $(call handoff_check,DESIGN,VIEWS,MACRO LEFS,LOG)
handoff_check = HANDOFF_DESIGN=$(1) HANDOFF_VIEWS=$(2) HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(3)" \
                openroad -exit -no_init -threads 2 scripts/handoff_check.tcl > $(4) 2>&1; \
                status=$$?; grep -E '^(PASS|FAIL|Error)' $(4); \
                if [ $$status -eq 0 ] && ! grep -q '^PASS handoff $(1)$$' $(4); then status=1; fi

handoff-check:
	mkdir -p $(HANDOFF_WORK)
	@failed=0; \
	$(call handoff_check,voxel_partition,$(HANDOFF_PARTITION_VIEWS),$(HANDOFF_PARTITION_MACRO_LEFS),$(HANDOFF_WORK)/check_voxel_partition.log); \
	[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	$(call handoff_check,voxelizer,$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_MACRO_LEFS),$(HANDOFF_WORK)/check_voxelizer.log); \
	[ $$status -eq 0 ] || failed=$$((failed + 1)); \
	echo "handoff-check: $$failed of 2 levels failed, logs in $(HANDOFF_WORK)"; \
	test $$failed -eq 0

# The check must reject the partition's views with the typical SPEF emptied, and again with the
# scan enable pin taken out of the LEF. The other views are linked, not copied.
HANDOFF_FAULT := $(BUILD)/handoff/fault

handoff-check-fault: $(HANDOFF_PARTITION)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/empty $(HANDOFF_FAULT)/pin
	ln -s $(abspath $(HANDOFF_PARTITION)) $(HANDOFF_FAULT)/empty
	ln -s $(abspath $(HANDOFF_PARTITION)) $(HANDOFF_FAULT)/pin
	rm $(HANDOFF_FAULT)/empty/voxel_partition_typ.spef
	: > $(HANDOFF_FAULT)/empty/voxel_partition_typ.spef
	rm $(HANDOFF_FAULT)/pin/voxel_partition.lef
	sed '/^ *PIN scan_en$$/,/^ *END scan_en$$/d' $(HANDOFF_PARTITION_VIEWS)/voxel_partition.lef \
	    > $(HANDOFF_FAULT)/pin/voxel_partition.lef
	test $$(grep -c 'PIN scan_en$$' $(HANDOFF_PARTITION_VIEWS)/voxel_partition.lef) -eq 1
	test $$(grep -c 'PIN scan_en$$' $(HANDOFF_FAULT)/pin/voxel_partition.lef) -eq 0
	@$(call handoff_check,voxel_partition,$(HANDOFF_FAULT)/empty,$(HANDOFF_PARTITION_MACRO_LEFS),$(HANDOFF_FAULT)/empty.log); \
	if [ $$status -eq 0 ]; then echo "handoff check passed views with an empty SPEF"; exit 1; fi; \
	grep -q '^FAIL views: .*voxel_partition_typ.spef is empty$$' $(HANDOFF_FAULT)/empty.log
	@$(call handoff_check,voxel_partition,$(HANDOFF_FAULT)/pin,$(HANDOFF_PARTITION_MACRO_LEFS),$(HANDOFF_FAULT)/pin.log); \
	if [ $$status -eq 0 ]; then echo "handoff check passed a LEF without scan_en"; exit 1; fi; \
	grep -q '^FAIL pins: .*scan_en' $(HANDOFF_FAULT)/pin.log
	@echo "handoff check rejected the empty SPEF and the LEF without scan_en"
