include = "signoff/voxel_partition.limits.toml"
design = "designs/voxel_partition.json"

[vars]
stock = "build/flow/results/asap7/voxel_partition/base"
eco = "build/flow/results/asap7/voxel_partition/kit_eco"
kit = "build/kit/lib/NLDM"

# The ECO changes no function, so equivalence still compares with the stock synthesis.
[files]
synth = "${stock}/1_2_yosys.v"
odb = "${eco}/6_final.odb"
gds = "${eco}/6_final.gds"

# UPDATED KIT
# Liberty with the banned cells marked dont_use, and the extraction rules with the raised wire
# capacitance, both written by make -f flow/kit/kit.mk kit-update. ASAP7 has one set of rules.
[[corner]]
name = "SS"
lib = ["${kit}/asap7sc7p5t_*_RVT_SS_nldm_*", "${kit}/asap7sc7p5t_*_LVT_SS_nldm_*", "${kit}/asap7sc7p5t_*_SLVT_SS_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["${kit}/asap7sc7p5t_*_RVT_TT_nldm_*", "${kit}/asap7sc7p5t_*_LVT_TT_nldm_*", "${kit}/asap7sc7p5t_*_SLVT_TT_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["${kit}/asap7sc7p5t_*_RVT_FF_nldm_*", "${kit}/asap7sc7p5t_*_LVT_FF_nldm_*", "${kit}/asap7sc7p5t_*_SLVT_FF_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

# FROZEN
# Banned cells are swapped for allowed cells of the same function and the repairs only size and
# buffer, so the logic stays as it was. Placement is left out, since repair moves cells.
[frozen]
start = "${stock}/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/voxel_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voxel_partition.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Partition budget: 60% of the period outside, 40% inside. The test controls are left out,
# since functional mode holds them still.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "partition_id*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "xform_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "set_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "sets_done"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "drain_start"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "clear_done"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 60.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SRAMs of the top, which the bench simulates around this block
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and the RTL ties the chain outputs low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset registered from the top and has no synchronizer to bypass, so test_mode is a port of the common scan interface only"

[[allow]]
what = "unread_input"
names = ["xform_data[244]", "xform_data[245]", "xform_data[246]", "xform_data[247]", "xform_data[248]", "xform_data[249]", "xform_data[250]", "xform_data[251]", "xform_data[252]", "xform_data[253]", "xform_data[254]", "xform_data[255]"]
reason = "the broadcast drives the word's top twelve bits as zero, and a partition reads only the transform fields below them"
