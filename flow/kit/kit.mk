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
kit-update:
	$(KIT_UPDATE) --platform $(KIT_PLATFORM) --out $(KIT_DIR)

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
