# Run by yosys -c. The two cone modules and the Liberty files are named in the environment.
foreach library $::env(FUNC_ECO_LIBERTY) { yosys read_liberty -ignore_miss_func $library }
yosys read_verilog $::env(FUNC_ECO_GOLD) $::env(FUNC_ECO_GATE)
yosys hierarchy -check
yosys miter -equiv -flatten -make_outputs cone_patch cone_database cone_miter
yosys sat -verify -prove trigger 0 -show-ports cone_miter
