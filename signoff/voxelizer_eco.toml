include = "signoff/voxelizer.limits.toml"
design = "design.json"

[vars]
stock = "build/flow/results/asap7/voxelizer/base"
eco = "build/flow/results/asap7/voxelizer/kit_eco"
partition = "build/flow/results/asap7/voxel_partition/kit_eco"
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
# buffer, so the logic stays as it was. The partitions keep their master and pins. Placement is
# left out, since repair moves cells.
[frozen]
start = "${stock}/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/voxelizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voxelizer.shift.sdc"]

# Chain ports in functional mode: 40% of the period outside, so that the partitions keep their
# 60% for the top's wires. The reg_clk chain has the register port's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# The partition's views as the ECO wrote them again on the new RC
[[macro]]
name = "voxel_partition"
lef = "${partition}/voxel_partition.lef"
gds = "${partition}/6_final.gds"
lib = { slow = "${partition}/voxel_partition_slow.lib", fast = "${partition}/voxel_partition_fast.lib", typical = "${partition}/voxel_partition_typ.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset passes two plain flops of its own clock before it reaches any logic"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode puts the reset ports in place of the synchronizers, and the tester drives them against their clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.u_register_port.request", "u_register_bridge.u_register_core.core_ack"]
reason = "four-phase request and acknowledge, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.u_register_port.request_write", "u_register_bridge.u_register_port.request_address", "u_register_bridge.u_register_port.request_data", "u_register_bridge.u_register_core.core_rdata"]
reason = "held by the handshake, and copied only when the synchronized request or acknowledge rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, and the RTL ties the chain outputs low"

# COVERAGE
[[coverage.exclude]]
module = "transform_unit"
text = ["else if (!pair_valid)", "WAIT: begin", "if (pair_valid)"]
reason = "the sine lookup has the next pair ready 9 cycles after a take and the chain asks 12 cycles after it, since the angle bank holds the whole pose and sine writes are taken only while idle, so the chain never enters WAIT"

# STATIC DROP
# The block is fed from bumps on its M9 straps, one every 40 um along each strap, where Physical
# design, Power grid, places them, rather than over every strap end.
[power]
sources.VDD = [["M9", 13.2, 20.0], ["M9", 13.2, 60.0], ["M9", 13.2, 100.0], ["M9", 13.2, 140.0], ["M9", 13.2, 180.0], ["M9", 13.2, 220.0], ["M9", 13.2, 260.0], ["M9", 13.2, 300.0], ["M9", 13.2, 340.0], ["M9", 53.2, 20.0], ["M9", 53.2, 60.0], ["M9", 53.2, 100.0], ["M9", 53.2, 140.0], ["M9", 53.2, 180.0], ["M9", 53.2, 220.0], ["M9", 53.2, 260.0], ["M9", 53.2, 300.0], ["M9", 53.2, 340.0], ["M9", 93.2, 20.0], ["M9", 93.2, 60.0], ["M9", 93.2, 100.0], ["M9", 93.2, 140.0], ["M9", 93.2, 180.0], ["M9", 93.2, 220.0], ["M9", 93.2, 260.0], ["M9", 93.2, 300.0], ["M9", 93.2, 340.0], ["M9", 133.2, 20.0], ["M9", 133.2, 60.0], ["M9", 133.2, 100.0], ["M9", 133.2, 140.0], ["M9", 133.2, 180.0], ["M9", 133.2, 220.0], ["M9", 133.2, 260.0], ["M9", 133.2, 300.0], ["M9", 133.2, 340.0], ["M9", 173.2, 20.0], ["M9", 173.2, 60.0], ["M9", 173.2, 100.0], ["M9", 173.2, 140.0], ["M9", 173.2, 180.0], ["M9", 173.2, 220.0], ["M9", 173.2, 260.0], ["M9", 173.2, 300.0], ["M9", 173.2, 340.0], ["M9", 213.2, 20.0], ["M9", 213.2, 60.0], ["M9", 213.2, 100.0], ["M9", 213.2, 140.0], ["M9", 213.2, 180.0], ["M9", 213.2, 220.0], ["M9", 213.2, 260.0], ["M9", 213.2, 300.0], ["M9", 213.2, 340.0], ["M9", 253.2, 20.0], ["M9", 253.2, 60.0], ["M9", 253.2, 100.0], ["M9", 253.2, 140.0], ["M9", 253.2, 180.0], ["M9", 253.2, 220.0], ["M9", 253.2, 260.0], ["M9", 253.2, 300.0], ["M9", 253.2, 340.0]]
sources.VSS = [["M9", 10.0, 20.0], ["M9", 10.0, 60.0], ["M9", 10.0, 100.0], ["M9", 10.0, 140.0], ["M9", 10.0, 180.0], ["M9", 10.0, 220.0], ["M9", 10.0, 260.0], ["M9", 10.0, 300.0], ["M9", 10.0, 340.0], ["M9", 50.0, 20.0], ["M9", 50.0, 60.0], ["M9", 50.0, 100.0], ["M9", 50.0, 140.0], ["M9", 50.0, 180.0], ["M9", 50.0, 220.0], ["M9", 50.0, 260.0], ["M9", 50.0, 300.0], ["M9", 50.0, 340.0], ["M9", 90.0, 20.0], ["M9", 90.0, 60.0], ["M9", 90.0, 100.0], ["M9", 90.0, 140.0], ["M9", 90.0, 180.0], ["M9", 90.0, 220.0], ["M9", 90.0, 260.0], ["M9", 90.0, 300.0], ["M9", 90.0, 340.0], ["M9", 130.0, 20.0], ["M9", 130.0, 60.0], ["M9", 130.0, 100.0], ["M9", 130.0, 140.0], ["M9", 130.0, 180.0], ["M9", 130.0, 220.0], ["M9", 130.0, 260.0], ["M9", 130.0, 300.0], ["M9", 130.0, 340.0], ["M9", 170.0, 20.0], ["M9", 170.0, 60.0], ["M9", 170.0, 100.0], ["M9", 170.0, 140.0], ["M9", 170.0, 180.0], ["M9", 170.0, 220.0], ["M9", 170.0, 260.0], ["M9", 170.0, 300.0], ["M9", 170.0, 340.0], ["M9", 210.0, 20.0], ["M9", 210.0, 60.0], ["M9", 210.0, 100.0], ["M9", 210.0, 140.0], ["M9", 210.0, 180.0], ["M9", 210.0, 220.0], ["M9", 210.0, 260.0], ["M9", 210.0, 300.0], ["M9", 210.0, 340.0], ["M9", 250.0, 20.0], ["M9", 250.0, 60.0], ["M9", 250.0, 100.0], ["M9", 250.0, 140.0], ["M9", 250.0, 180.0], ["M9", 250.0, 220.0], ["M9", 250.0, 260.0], ["M9", 250.0, 300.0], ["M9", 250.0, 340.0]]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["edge_data[245]", "edge_data[246]", "edge_data[247]", "edge_data[248]", "edge_data[249]", "edge_data[250]", "edge_data[251]", "edge_data[252]", "edge_data[253]", "edge_data[254]", "edge_data[255]"]
reason = "bits 255 to 245 of an edge record are reserved, and the block ignores them"
