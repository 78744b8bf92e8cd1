BUILD ?= build

SIM_DIR          := $(BUILD)/sim
SIM_RESULTS      := $(BUILD)/flow/results/asap7
SIM_LOGS         := $(BUILD)/flow/logs/asap7
SCAN_STAGE       ?= 3_place
SCAN_PARTITION_ODB ?= $(SIM_RESULTS)/voxel_partition/base/$(SCAN_STAGE).odb
SCAN_TOP_ODB     ?= $(SIM_RESULTS)/voxelizer/base/$(SCAN_STAGE).odb
SCAN_PARTITION_LOG ?= $(SIM_LOGS)/voxel_partition/base/3_3_place_gp.log
SCAN_TOP_LOG     ?= $(SIM_LOGS)/voxelizer/base/3_3_place_gp.log

.PHONY: fourstate fourstate-fault scan-flush-partition scan-flush-top scan-flush-fault

# FOUR-STATE RESET
fourstate:
	bash scripts/fourstate.sh rtl $(SIM_DIR)/fourstate

# The edge queue count loses its reset in a copy of the RTL. The count stays unknown, and so does
# edge_ready once the grid clear has finished.
FOURSTATE_FAULT := $(SIM_DIR)/fourstate-fault

fourstate-fault:
	rm -rf $(FOURSTATE_FAULT)
	mkdir -p $(FOURSTATE_FAULT)
	cp -r rtl $(FOURSTATE_FAULT)/rtl
	sed -i '/queue_count *<= 9.d0;/d' $(FOURSTATE_FAULT)/rtl/top/edge_input.sv
	test $$(diff rtl/top/edge_input.sv $(FOURSTATE_FAULT)/rtl/top/edge_input.sv | grep -c '^<') -eq 1
	if bash scripts/fourstate.sh $(FOURSTATE_FAULT)/rtl $(FOURSTATE_FAULT) > $(FOURSTATE_FAULT)/result.log; then \
	    cat $(FOURSTATE_FAULT)/result.log; echo "fourstate passed the reset fault"; exit 1; fi
	cat $(FOURSTATE_FAULT)/result.log
	grep -q "^FOURSTATE unknown edge_ready" $(FOURSTATE_FAULT)/result.log
	grep -q "^FOURSTATE FAIL" $(FOURSTATE_FAULT)/result.log
	@echo "fourstate rejected the reset fault"

# SCAN FLUSH
scan-flush-partition:
	python3 scripts/scan_flush.py check --level partition --odb $(SCAN_PARTITION_ODB) \
	    --log $(SCAN_PARTITION_LOG) --out $(SIM_DIR)/scan/partition

# The partition netlist is read with the top's, so that chains 0 to 63 run through the partitions
scan-flush-top:
	python3 scripts/scan_flush.py check --level top --odb $(SCAN_TOP_ODB) \
	    --partition-odb $(SCAN_PARTITION_ODB) --log $(SCAN_TOP_LOG) \
	    --partition-log $(SCAN_PARTITION_LOG) --out $(SIM_DIR)/scan/top

# Chain 2 skips one flop and chain 5 is joined into chain 6 in a copy of the partition netlist.
# The simulation must fail on exactly those two chains.
SCAN_FAULT := $(SIM_DIR)/scan/fault

scan-flush-fault:
	rm -rf $(SCAN_FAULT)
	mkdir -p $(SCAN_FAULT)
	python3 scripts/scan_flush.py plant --odb $(SCAN_PARTITION_ODB) --out $(SCAN_FAULT)/voxel_partition.v
	if python3 scripts/scan_flush.py check --level partition --netlist $(SCAN_FAULT)/voxel_partition.v \
	    --log $(SCAN_PARTITION_LOG) --out $(SCAN_FAULT) > $(SCAN_FAULT)/result.log; then \
	    cat $(SCAN_FAULT)/result.log; echo "scan flush passed a broken chain"; exit 1; fi
	cat $(SCAN_FAULT)/result.log
	grep -Eq "^ +2 .*sim FAIL" $(SCAN_FAULT)/result.log
	grep -Eq "^ +5 .*sim FAIL" $(SCAN_FAULT)/result.log
	test $$(grep -Ec " ok$$" $(SCAN_FAULT)/result.log) -eq 14
	grep -q "^SCAN FLUSH FAIL partition" $(SCAN_FAULT)/result.log
	@echo "scan flush rejected the broken chains"
