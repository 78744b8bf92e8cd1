BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECK_TIMEOUT ?= 3600

.PHONY: context-extraction context-extraction-fault

# PARTITION UNDER THE TOP'S STRAPS
# The partition is extracted on its own and again under the top's M7 and M8 straps in each of the
# four orientations that the top places it in, then timed with every SPEF, setup at SS and hold
# at FF.
CONTEXT_ODB     ?= $(BUILD)/flow/results/asap7/voxel_partition/base/6_final.odb
CONTEXT_GRID    ?= flow/voxelizer/pdn.tcl
CONTEXT_SDC     ?= constraints/voxel_partition.func.sdc
CONTEXT_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CONTEXT_ORIENTS ?= R0 MX MY R180
CONTEXT_OUT     ?= $(BUILD)/checks/context
CONTEXT_FAULT   ?= $(BUILD)/checks/fault/context

# $(call context,STEP,FOLDER,ORIENTATIONS); STEP is extract, SS or FF, and its log is FOLDER/STEP.log.
context = FLOW_HOME=$(FLOW_HOME) CONTEXT_STEP=$(1) CONTEXT_OUT=$(2) CONTEXT_ORIENTS="$(3)" \
          CONTEXT_ODB=$(CONTEXT_ODB) CONTEXT_GRID=$(CONTEXT_GRID) CONTEXT_SDC=$(CONTEXT_SDC) CONTEXT_RULES=$(CONTEXT_RULES) \
          timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads 2 scripts/context_extraction.tcl \
          > $(2)/$(1).log 2>&1
context_lines = grep -hE '^(context|orient|R0|MX|MY|R180|plain|straps|PASS|FAIL|Error)' $(1)

# The two corners run side by side, two threads each.
context-extraction:
	mkdir -p $(CONTEXT_OUT)
	@$(call context,extract,$(CONTEXT_OUT),$(CONTEXT_ORIENTS)); status=$$?; \
	$(call context_lines,$(CONTEXT_OUT)/extract.log); test $$status -eq 0
	@$(call context,SS,$(CONTEXT_OUT),$(CONTEXT_ORIENTS)) & setup=$$!; \
	$(call context,FF,$(CONTEXT_OUT),$(CONTEXT_ORIENTS)) & hold=$$!; \
	wait $$setup; setup=$$?; wait $$hold; hold=$$?; \
	$(call context_lines,$(CONTEXT_OUT)/SS.log $(CONTEXT_OUT)/FF.log); \
	echo "endpoint slacks in $(CONTEXT_OUT)/SS.tsv and $(CONTEXT_OUT)/FF.tsv"; \
	test $$setup -eq 0 -a $$hold -eq 0

# FAULT
# A SPEF read over another leaves the earlier parasitics on every net that it does not name, so a
# context SPEF cut short would be timed partly without the straps. Here the R0 SPEF keeps only the
# first half of its nets, and the comparison must refuse it.
context-extraction-fault:
	mkdir -p $(CONTEXT_FAULT)
	@$(call context,extract,$(CONTEXT_FAULT),R0) || { cat $(CONTEXT_FAULT)/extract.log; exit 1; }
	@spef=$(CONTEXT_FAULT)/straps_R0.spef; nets=$$(grep -c '^\*D_NET' $$spef); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' $$spef > $$spef.cut && \
	mv $$spef.cut $$spef; echo "$$spef cut to $$((nets / 2)) of its $$nets nets"
	@if $(call context,SS,$(CONTEXT_FAULT),R0); then \
	    echo "the context comparison passed a SPEF cut short"; exit 1; fi
	@$(call context_lines,$(CONTEXT_FAULT)/SS.log)
	@grep -q '^FAIL context SS: straps_R0.spef names [0-9]* nets, the plain extraction [0-9]*$$' $(CONTEXT_FAULT)/SS.log
	@echo "the context comparison refused the SPEF cut short"
