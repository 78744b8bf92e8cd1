source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry 10% either way
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# TEST CONTROLS
# Shift selects the scan input of every flop and opens every clock gate. test_mode puts the
# reset ports in place of the synchronizers, so both resets are plain inputs here.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# The register port, its reset and the reg_clk chain are timed against reg_clk, all else against clk.
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[83]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[83]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $register_inputs]
set core_outputs [delete_from_list [all_outputs] $register_outputs]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# CLOCK CROSSINGS
# The two clocks come from separate tester channels and are not aligned. Every path between
# them ends at a two-flop synchronizer or at a copy register that the handshake holds, so each
# is bounded to less than one core period and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
