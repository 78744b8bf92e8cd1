source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode holds both low. The flow reads this file without SIGNOFF_MODE and leaves them
    # free, so that scan_en and the reset select get buffer trees and the shift paths hold repair.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set result_outputs [get_ports {result_valid result_data[*] result_last result_tag[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 $result_outputs

set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# EDGE STREAM
set_input_delay {*}$core_clock -max 410 [get_ports {edge_valid edge_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {edge_valid edge_data[*]}]
set_output_delay {*}$core_clock -max 410 [get_ports edge_ready]
set_output_delay {*}$core_clock -min 0 [get_ports edge_ready]

# RESULT STREAM
set_input_delay {*}$core_clock -max 360 [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]
set_output_delay {*}$core_clock -max 360 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# TEST PORTS
# scan_en and test_mode carry no data in functional use, so the whole period is left inside.
# The chain ports get 40% outside, which leaves the partitions their 60% for the top's wires.
set chain_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[83]}]]
set chain_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[83]}]]
set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]
# Both are constant in each sign-off mode, by case analysis here and in the shift constraints, so
# they launch no data while a clock runs. Left free in the flow, their trees were timed from the
# core clock's mean arrival into reg_clk flops, 68 ps short after the tree, and drew repair.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports {scan_en test_mode}]
}
set_input_delay {*}$core_clock -max 364 $chain_inputs
set_input_delay {*}$core_clock -min 0 $chain_inputs
set_output_delay {*}$core_clock -max 364 $chain_outputs
set_output_delay {*}$core_clock -min 0 $chain_outputs
set_input_delay {*}$register_clock -max 2500 [get_ports {scan_in[83]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[83]}]
set_output_delay {*}$register_clock -max 2500 [get_ports {scan_out[83]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[83]}]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous and meet only the first stages of their reset
# synchronizers, so they are bounded instead of timed against a clock, and have no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
    # In shift the reset ports are plain inputs, held 0 ps after the mean arrival of their clock
    # (the shift constraints). The flow reads only this file, so it gets the same hold bound
    # here; route 5 had no hold check on them and missed shift hold by 12.5 ps on reg_rst_n.
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
}

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends at a two-flop synchronizer or
# at a copy register whose source the handshake holds stable, so each is bounded to less than
# one core period and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
