# clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode hands all three clock trees to scan_clk at the clock muxes and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan inputs of the flops and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so they carry the wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival scan_clk]

# every port against scan_clk
set data_inputs [get_ports -filter "direction == input" {in_* out_* apb_* rst_* scan_in*}]
set_input_delay {*}$test_outside -max 2000 $data_inputs
set_input_delay {*}$test_outside -min 0 $data_inputs
set_output_delay {*}$test_outside -max 2000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]
