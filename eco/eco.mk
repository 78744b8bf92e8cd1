SHELL := /bin/bash

ifndef ORFS
include flow/flow.mk
endif

FUNC_ECO         := build/func_eco
FUNC_ECO_SRC     := $(FUNC_ECO)/src
FUNC_SYNTH_CORES ?= 2
FUNC_ECO_PATCHES  = $(sort $(wildcard eco/*.patch))

# The patched tree is globbed in the recipes, because it may not exist yet when make reads this.
FUNC_ECO_RTL   = $(FUNC_ECO_SRC)/rtl/voxelizer_pkg.sv $(FUNC_ECO_SRC)/rtl/common/*.sv \
                 $(FUNC_ECO_SRC)/rtl/memories/*.sv $(FUNC_ECO_SRC)/rtl/partition/*.sv \
                 $(FUNC_ECO_SRC)/rtl/top/*.sv
FUNC_ECO_TREE  = cd $(FUNC_ECO_SRC) 2>/dev/null && LC_ALL=C find . -type f | LC_ALL=C sort | xargs sha1sum | sha1sum

.PHONY: func-eco-sources func-eco-synth func-eco-lint

# PATCHED SOURCES
# The copy of rtl/, tb/, model/ and design.json takes every eco/*.patch in name order, so
# eco/design.patch points the copy's design list at the copy. The done file keeps the digest of
# the sources and patches with that of the tree they gave, and while both hold the tree and its
# dates are left as they are.
FUNC_ECO_SOURCES_DONE := $(FUNC_ECO)/sources.done

func-eco-sources:
	@mkdir -p $(FUNC_ECO)
	@input="$$( { LC_ALL=C find rtl tb model -type f | LC_ALL=C sort; echo design.json $(FUNC_ECO_PATCHES); } | \
	            xargs sha1sum | sha1sum | cut -d' ' -f1)"; \
	if [ -f $(FUNC_ECO_SOURCES_DONE) ] && \
	   [ "$$input $$($(FUNC_ECO_TREE) | cut -d' ' -f1)" = "$$(cat $(FUNC_ECO_SOURCES_DONE))" ]; then \
	    echo "func-eco: $(FUNC_ECO_SRC) is already patched from these sources"; exit 0; fi; \
	rm -rf $(FUNC_ECO_SRC) $(FUNC_ECO_SOURCES_DONE); \
	mkdir -p $(FUNC_ECO_SRC) && cp -r rtl tb model design.json $(FUNC_ECO_SRC)/ || exit 1; \
	for patch in $(FUNC_ECO_PATCHES); do \
	    echo "func-eco: applying $$patch"; \
	    patch -d $(FUNC_ECO_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - < $$patch || \
	        { echo "func-eco: $$patch does not apply to the copy in $(FUNC_ECO_SRC)"; exit 1; }; \
	done; \
	echo "$$input $$($(FUNC_ECO_TREE) | cut -d' ' -f1)" > $(FUNC_ECO_SOURCES_DONE)

# LINT
FUNC_ECO_MODELS = $(FUNC_ECO_SRC)/tb/models/*.sv $(FUNC_ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.v

func-eco-lint: func-eco-sources
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module voxelizer $(FUNC_ECO_RTL) $(FUNC_ECO_MODELS)

# SYNTHESIS
# The stock top's synthesis, with only the sources taken from the patched copy. The partition
# stays a black box, as in flow/voxelizer/config.mk. The run starts again when the sources, the
# configuration, the partition's views or the call change; the done file keeps their digest with
# the netlist's.
FUNC_SYNTH_RUN  := $(FLOW_RESULTS)/voxelizer/func_synth
FUNC_SYNTH_DONE := $(FUNC_ECO)/func_synth.done
FUNC_SYNTH_RTL   = $(FUNC_ECO_SRC)/rtl/voxelizer_pkg.sv $(FUNC_ECO_SRC)/rtl/common/*.sv \
                   $(FUNC_ECO_SRC)/rtl/memories/*.sv $(FUNC_ECO_SRC)/rtl/top/*.sv
FUNC_SYNTH       = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=func_synth NUM_CORES=$(FUNC_SYNTH_CORES)
FUNC_SYNTH_READS = $(TOP_CONFIG) constraints/voxelizer.func.sdc $(PARTITION_RUN)/voxel_partition.lef \
                   $(PARTITION_RUN)/voxel_partition_slow.lib

func-eco-synth: func-eco-sources
	$(shell mkdir -p $(FUNC_ECO))$(file >$(FUNC_SYNTH_DONE).settings,$(FUNC_SYNTH))
	@files="$$(for file in $(FUNC_SYNTH_RTL); do echo -n "$(PROJECT_ROOT)/$$file "; done)"; \
	input="$$(cat $(FUNC_SYNTH_RTL) $(FUNC_SYNTH_READS) $(FUNC_SYNTH_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	if [ -f $(FUNC_SYNTH_DONE) ] && [ -f $(FUNC_SYNTH_RUN)/1_2_yosys.v ] && \
	   [ "$$input $$(sha1sum < $(FUNC_SYNTH_RUN)/1_2_yosys.v | cut -d' ' -f1)" = "$$(cat $(FUNC_SYNTH_DONE))" ]; then \
	    echo "func-eco: $(FUNC_SYNTH_RUN)/1_2_yosys.v is already the synthesis of $(FUNC_ECO_SRC)"; exit 0; fi; \
	rm -f $(FUNC_SYNTH_DONE); \
	for folder in results logs reports objects; do rm -rf $(FLOW_WORK)/$$folder/asap7/voxelizer/func_synth; done; \
	$(FUNC_SYNTH) VERILOG_FILES="$$files" synth && \
	echo "$$input $$(sha1sum < $(FUNC_SYNTH_RUN)/1_2_yosys.v | cut -d' ' -f1)" > $(FUNC_SYNTH_DONE)
