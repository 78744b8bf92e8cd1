SHELL := /bin/bash

ifndef ORFS
include flow/flow.mk
endif

BUILD ?= build

# The flow's folders follow BUILD, so that the synthesis and the partition views that it reads
# belong to the same build as the bench.
FLOW_WORK := $(BUILD)/flow

PREMEND       := $(BUILD)/premend
PREMEND_SRC   := $(PREMEND)/src
PREMEND_PATCH := tests/cases/premend.patch
PREMEND_CORES ?= 4

.PHONY: premend-sources premend-synth premend-bench

# PRE-MEND SOURCES
# A copy of rtl/ in which rst_n alone clears ERROR[0] and reg_rst_n has no synchronizer in
# the clk domain. The patch must apply exactly, or the copy is not the RTL it was made for.
premend-sources:
	rm -rf $(PREMEND_SRC)
	mkdir -p $(PREMEND_SRC)
	cp -r rtl $(PREMEND_SRC)/
	patch -d $(PREMEND_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -r - < $(PREMEND_PATCH)

# SYNTHESIS
# The stock top's synthesis, with only the sources taken from the copy. The partition stays a black box through its views in the same build. The run starts
# again when the sources, the configuration, the views or the call change.
PREMEND_SYNTH_RUN   = $(FLOW_WORK)/results/asap7/voxelizer/premend_synth
PREMEND_SYNTH_DONE  = $(PREMEND)/synth.done
PREMEND_PARTITION   = $(FLOW_WORK)/results/asap7/voxel_partition/base
PREMEND_SYNTH_RTL   = $(PREMEND_SRC)/rtl/voxelizer_pkg.sv $(PREMEND_SRC)/rtl/common/*.sv \
                      $(PREMEND_SRC)/rtl/memories/*.sv $(PREMEND_SRC)/rtl/top/*.sv
PREMEND_SYNTH       = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=premend_synth NUM_CORES=$(PREMEND_CORES) \
                      PARTITION_RUN=$(abspath $(PREMEND_PARTITION))
PREMEND_SYNTH_READS = $(TOP_CONFIG) constraints/voxelizer.func.sdc $(PREMEND_PARTITION)/voxel_partition.lef \
                      $(PREMEND_PARTITION)/voxel_partition_slow.lib

premend-synth: premend-sources
	$(shell mkdir -p $(PREMEND))$(file >$(PREMEND_SYNTH_DONE).settings,$(PREMEND_SYNTH))
	@for file in $(PREMEND_SYNTH_READS); do \
	    [ -f $$file ] || { echo "premend: missing $$file, which make -f flow/Makefile abstract-partition writes"; exit 1; }; done; \
	files="$$(for file in $(PREMEND_SYNTH_RTL); do echo -n "$$(realpath $$file) "; done)"; \
	input="$$(cat $(PREMEND_SYNTH_RTL) $(PREMEND_SYNTH_READS) $(PREMEND_SYNTH_DONE).settings | sha1sum | cut -d' ' -f1)"; \
	if [ -f $(PREMEND_SYNTH_DONE) ] && [ -f $(PREMEND_SYNTH_RUN)/1_2_yosys.v ] && \
	   [ "$$input $$(sha1sum < $(PREMEND_SYNTH_RUN)/1_2_yosys.v | cut -d' ' -f1)" = "$$(cat $(PREMEND_SYNTH_DONE))" ]; then \
	    echo "premend: $(PREMEND_SYNTH_RUN)/1_2_yosys.v is already the synthesis of $(PREMEND_SRC)"; exit 0; fi; \
	rm -f $(PREMEND_SYNTH_DONE); \
	for folder in results logs reports objects; do rm -rf $(FLOW_WORK)/$$folder/asap7/voxelizer/premend_synth; done; \
	$(PREMEND_SYNTH) VERILOG_FILES="$$files" synth && \
	echo "$$input $$(sha1sum < $(PREMEND_SYNTH_RUN)/1_2_yosys.v | cut -d' ' -f1)" > $(PREMEND_SYNTH_DONE)

# BENCH
# rejectreset and rejectread must pass on rtl/, and fail on the copy and on its netlist, where
# every other run of the sign-off bench must pass.
premend-bench: premend-synth
	BUILD=$(BUILD) PREMEND_NETLIST=$(PREMEND_SYNTH_RUN)/1_2_yosys.v bash scripts/premend_bench.sh
