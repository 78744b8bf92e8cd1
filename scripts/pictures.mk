BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
FAULTS    ?= $(BUILD)/checks/fault/pictures
PICTURES  ?= runs

# INPUTS
# The top's GDS already holds the partition's layout, merged at stream-out, and it is the file
# that sign-off reads. The SRAMs have no layout in the kit and are drawn as their LEF outlines.
TOP_GDS       ?= $(BUILD)/flow/results/asap7/voxelizer/base/6_final.gds
PARTITION_GDS ?= $(BUILD)/flow/results/asap7/voxel_partition/base/6_final.gds
# Release 1.1's top: the functional ECO's GDS, which its release run reads.
FUNC_ECO_GDS  ?= $(BUILD)/flow/results/asap7/voxelizer/func_eco/6_final.gds

# The SW partition's north-east corner, where its M6 supply pins meet the spine and the channel.
DETAIL_WINDOW ?= 103 101 143 141

# KLayout draws on two threads. The numpy work is element by element, so its thread pool is
# held to one thread rather than one for every core.
GDS_PICTURE = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 \
              $(PYTHON) scripts/gds_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --threads 2

.PHONY: pictures pictures-func-eco pictures-fault

# PICTURES
pictures:
	mkdir -p $(PICTURES)
	$(GDS_PICTURE) --style overview $(TOP_GDS) $(PICTURES)/voxelizer_gds.png
	$(GDS_PICTURE) --window $(DETAIL_WINDOW) $(TOP_GDS) $(PICTURES)/voxelizer_gds_detail.png
	$(GDS_PICTURE) $(PARTITION_GDS) $(PICTURES)/voxel_partition_gds.png

pictures-func-eco:
	mkdir -p $(PICTURES)
	$(GDS_PICTURE) --style overview $(FUNC_ECO_GDS) $(PICTURES)/voxelizer_func_eco_gds.png

# FAULTS
# The picture must be refused for a missing GDS, for one without metal and for a window that
# comes out in one colour.
pictures-fault:
	mkdir -p $(FAULTS)
	rm -f $(FAULTS)/missing.gds
	if $(GDS_PICTURE) $(FAULTS)/missing.gds $(FAULTS)/missing.png > $(FAULTS)/missing.log 2>&1; then \
	    echo "the picture was drawn from a missing GDS"; exit 1; fi
	grep -q '^gds_picture: missing input ' $(FAULTS)/missing.log

	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    [layout.clear_layer(index) for index in layout.layer_indexes() if layout.get_info(index).layer != 235]; \
	    layout.write(sys.argv[2])' $(PARTITION_GDS) $(FAULTS)/no_metal.gds
	if $(GDS_PICTURE) $(FAULTS)/no_metal.gds $(FAULTS)/no_metal.png > $(FAULTS)/no_metal.log 2>&1; then \
	    echo "the picture was drawn from a partition without metal"; exit 1; fi
	grep -q '^gds_picture: no metal inside ' $(FAULTS)/no_metal.log

	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.dbu = 0.00025; \
	    cell = layout.create_cell("plate"); cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 10, 10)); \
	    layout.write(sys.argv[1])' $(FAULTS)/one_colour.gds
	if $(GDS_PICTURE) --window 2 2 8 8 $(FAULTS)/one_colour.gds $(FAULTS)/one_colour.png > $(FAULTS)/one_colour.log 2>&1; then \
	    echo "the picture was drawn in one colour"; exit 1; fi
	grep -q '^gds_picture: .* would be one colour$$' $(FAULTS)/one_colour.log
	@echo "the picture was refused for a missing GDS, a GDS without metal and a one-colour window"
