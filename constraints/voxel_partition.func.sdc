source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays carry 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# TEST CONTROLS
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode holds scan_en low. The flow reads this file without SIGNOFF_MODE and leaves
    # scan_en free, so that it gets a buffer tree and the shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views for the top are written without the driver, which write_timing_model would
# count into every arc, the clock's too.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORTS
# Every port is registered just inside, and 60% of the period (546 ps) is left to the top.
set outside [at_mean_arrival clk]
set test_controls [get_ports {scan_en test_mode}]
set data_inputs [delete_from_list [all_inputs -no_clocks] $test_controls]
set_input_delay {*}$outside -max 546 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 546 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The test controls are static in functional use, so the whole period is left inside, where
# scan_en needs a deep buffer tree.
set_input_delay {*}$outside 0 $test_controls
