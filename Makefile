SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
JOBS ?= 4

RTL := rtl/voxelizer_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/memories/*.sv) \
       $(wildcard rtl/partition/*.sv) $(wildcard rtl/top/*.sv)
MODELS := $(wildcard tb/models/*.sv) tb/models/ICGx1_ASAP7_75t_R.v
BENCH := tb/voxelizer_tb.sv

.PHONY: all lint cases model function function-partition layout-ci ci signoff signoff-unchanged-fault own-checks own-checks-eco clean

all: ci

# RTL CHECKS

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module voxelizer $(RTL) $(MODELS)

cases:
	python3 model/voxelizer_model.py --out tests/cases

# Murphi models run outside CI, about five minutes
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh $(BUILD)/murphi

# SIGN-OFF, FUNCTION

function:
	signoff run signoff/voxelizer.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/voxelizer.function -j 6

function-partition:
	signoff run signoff/voxel_partition.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/voxel_partition.function -j 5

# LAYOUT, THROUGH PLACEMENT

PARTITION_PLACED := $(BUILD)/flow/results/asap7/voxel_partition/base
TOP_PLACED := $(BUILD)/flow/results/asap7/voxelizer/base

layout-ci:
	$(MAKE) -f flow/Makefile ci-flow
	signoff run signoff/voxel_partition.toml --early $(PARTITION_PLACED)/3_3_place_gp.odb --out $(BUILD)/signoff/voxel_partition.early -j 4
	$(MAKE) -f flow/Makefile check-floorplan-partition
	$(MAKE) -f flow/Makefile check-floorplan-fault
	$(MAKE) signoff-unchanged-fault
	$(MAKE) -f flow/Makefile synth-top
	signoff run signoff/voxelizer.toml --early $(TOP_PLACED)/1_2_yosys.v --out $(BUILD)/signoff/voxelizer.early -j 4

# CI: both levels' function checks and the partition's flow side by side. The flow runs under a
# make without -j, because the flow's own makefile races on its floorplan steps under a job server.
ci:
	mkdir -p $(BUILD)
	( $(MAKE) -j 2 -O function function-partition > $(BUILD)/ci_function.log 2>&1; echo $$? > $(BUILD)/ci_function.status ) & \
	$(MAKE) layout-ci; layout=$$?; \
	wait; cat $(BUILD)/ci_function.log; \
	function=$$(cat $(BUILD)/ci_function.status); \
	passed=0; failed=0; \
	for status in $$layout $$function; do if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; done; \
	echo "layout checks exit $$layout, function checks exit $$function"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0


# FULL SIGN-OFF, OUTSIDE CI
# Every level from RTL to GDS, the partition first with its hold ECO since the top reads its
# views, then the sign-off command on each and the project's own checks, then the kit-update ECO
# the same way: the updated kit, the partition's ECO and its views, the top's ECO, the sign-off
# command on both ECO levels (the top's is the release run), the own checks on the ECO and its
# hand-off views. Steps that do not read each other's results run side by side
# (scripts/make_signoff.sh). A failure in one step does not stop the rest, and the summary counts
# them. Files whose content is unchanged since the last run keep that run's dates
# (scripts/stage_dates.py), so only the stages behind a change are redone.
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 7

signoff:
	mkdir -p $(BUILD)
	BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_SIDE_JOBS=$(SIGNOFF_SIDE_JOBS) \
	    SIGNOFF_TOP_JOBS=$(SIGNOFF_TOP_JOBS) MAKE=$(MAKE) bash scripts/make_signoff.sh

# The unchanged-run test is seen to fail: a finished run on one input file is taken as unchanged,
# and no longer once that file has changed, even when stamped again, nor without its stamp, nor
# once a pending row that the command reads has changed; a project row's new wording is no change.
UNCHANGED_WORK := $(BUILD)/scratch/signoff_unchanged

signoff-unchanged-fault:
	rm -rf $(UNCHANGED_WORK) && mkdir -p $(UNCHANGED_WORK)/out
	echo "module probe; endmodule" > $(UNCHANGED_WORK)/input.v
	python3 -c "import hashlib, json, sys; path = sys.argv[1]; \
	    json.dump({'verdict': 'PASS', 'inputs': {path: hashlib.sha256(open(path, 'rb').read()).hexdigest()}}, \
	              open(sys.argv[2], 'w'))" $(UNCHANGED_WORK)/input.v $(UNCHANGED_WORK)/out/report.json
	python3 scripts/signoff_unchanged.py stamp signoff/voxel_partition.toml $(UNCHANGED_WORK)/out 0
	python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out
	echo "// changed" >> $(UNCHANGED_WORK)/input.v
	if python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out; then \
	    echo "a run whose input changed was taken as unchanged"; exit 1; fi
	python3 scripts/signoff_unchanged.py stamp signoff/voxel_partition.toml $(UNCHANGED_WORK)/out 0
	sed -i 's#// changed#// changed again#' $(UNCHANGED_WORK)/input.v
	if python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out; then \
	    echo "a run whose input changed after its stamp was taken as unchanged"; exit 1; fi
	rm $(UNCHANGED_WORK)/out/make_signoff.stamp.json
	if python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out; then \
	    echo "a run without its stamp was taken as unchanged"; exit 1; fi
	echo "module probe; endmodule" > $(UNCHANGED_WORK)/input.v
	printf 'own_item  a project row\nvoxel_partition:goals:die_area_um2  a sign-off row\n' > $(UNCHANGED_WORK)/pending
	SIGNOFF_UNCHANGED_PENDING=$(UNCHANGED_WORK)/pending \
	    python3 scripts/signoff_unchanged.py stamp signoff/voxel_partition.toml $(UNCHANGED_WORK)/out 0
	sed -i 's#a project row#a project row, reworded#' $(UNCHANGED_WORK)/pending
	SIGNOFF_UNCHANGED_PENDING=$(UNCHANGED_WORK)/pending \
	    python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out
	sed -i 's#a sign-off row#a sign-off row, reworded#' $(UNCHANGED_WORK)/pending
	if SIGNOFF_UNCHANGED_PENDING=$(UNCHANGED_WORK)/pending \
	    python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out; then \
	    echo "a run whose sign-off pending row changed was taken as unchanged"; exit 1; fi
	python3 scripts/signoff_unchanged.py stamp signoff/voxel_partition.toml $(UNCHANGED_WORK)/out 0
	if SIGNOFF_UNCHANGED_FLAGS=--release \
	    python3 scripts/signoff_unchanged.py check signoff/voxel_partition.toml $(UNCHANGED_WORK)/out; then \
	    echo "a plain run was taken as the release run"; exit 1; fi
	@echo "the unchanged-run test took a changed or unstamped run, or a plain run for a release run, as changed, and a project row's new wording as no change"

OWN_CHECKS := fourstate scan-flush-partition scan-flush-top scan-reorder flat-timing clock-skew slvt-share utilization \
              bump-feeds-check
OWN_FAULTS := fourstate-fault scan-flush-fault scan-reorder-fault flat-timing-fault clock-skew-fault slvt-share-fault \
              utilization-fault bump-feeds-fault context-extraction-fault

own-checks: SCAN_STAGE = 6_final
own-checks: $(OWN_CHECKS) $(OWN_FAULTS)

# The same checks on the kit-update ECO: its two databases, its sign-off netlists and extraction,
# the partition's ECO extracted under the top's straps with the updated rules, and the insertion
# limit of 595 ps that keeps 15 ps for the heavier wires, and the ECO configuration's feed points
# against the grid, which the ECO leaves as it is. Their logs go to build/checks/eco.
ECO_CHECK_VARS := CHECKS=$(BUILD)/checks/eco \
                  PARTITION_SIGNOFF=$(BUILD)/signoff/voxel_partition_eco TOP_SIGNOFF=$(BUILD)/signoff/voxelizer_eco \
                  PARTITION_ODB=$(BUILD)/flow/results/asap7/voxel_partition/kit_eco/6_final.odb \
                  TOP_ODB=$(BUILD)/flow/results/asap7/voxelizer/kit_eco/6_final.odb \
                  CONTEXT_ODB=$(BUILD)/flow/results/asap7/voxel_partition/kit_eco/6_final.odb \
                  CONTEXT_RULES=$(BUILD)/kit/rcx_patterns.rules CONTEXT_OUT=$(BUILD)/checks/context_eco \
                  SCAN_PARTITION_ODB=$(BUILD)/flow/results/asap7/voxel_partition/kit_eco/6_final.odb \
                  SCAN_TOP_ODB=$(BUILD)/flow/results/asap7/voxelizer/kit_eco/6_final.odb \
                  SIM_DIR=$(BUILD)/sim/eco
OWN_CHECKS_ECO := scan-flush-partition scan-flush-top flat-timing clock-skew slvt-share utilization

own-checks-eco:
	@status=0; \
	CLOCK_INSERTION_LIMIT=595 $(MAKE) -k $(OWN_CHECKS_ECO) $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) bump-feeds-check TOP_CONFIG_TOML=signoff/voxelizer_eco.toml CHECKS=$(BUILD)/checks/eco || status=1; \
	$(MAKE) -k -f flow/kit/kit.mk banned-cells-kit-partition banned-cells-kit-top eco-diff-partition eco-diff-top || status=1; \
	echo "own-checks-eco: exit $$status"; exit $$status

include scripts/sim.mk
include scripts/phys.mk
include scripts/premend.mk

clean:
	rm -rf $(BUILD)/*
