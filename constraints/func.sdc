# clocks
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_mac -period 1428 [get_ports clk_mac]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode selects the functional clocks at the clock muxes and the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en holds the flops on their data inputs and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so they carry the wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports in_ready]
set_load 10 [get_ports -filter "direction == output" out_*]
set_load 5 [get_ports -filter "direction == output" apb_*]
set_load 5 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mac_outside [at_mean_arrival clk_mac]
set apb_outside [at_mean_arrival pclk]

# ingress
set ingress_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core_outside -max 290 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 290 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# egress
set egress_outputs [get_ports -filter "direction == output" out_*]
set_output_delay {*}$mac_outside -max 715 $egress_outputs
set_output_delay {*}$mac_outside -min 0 $egress_outputs
set_input_delay {*}$mac_outside -max 640 [get_ports out_ready]
set_input_delay {*}$mac_outside -min 0 [get_ports out_ready]

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports
# scan_en = 0 deselects every scan input, so the chain ends carry no data here. scan_in is held
# idle, and scan_out is only bounded to keep its nets short. shift mode gives both their budget.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 714 -ignore_clock_latency -to [get_ports scan_out*]

# resets
# the reset inputs are asynchronous. each reaches reset synchronizers, and through the
# asynchronous assertion of its own domain's reset also in_ready or apb_pready, so each is bounded
# by the period of the fastest clock that samples it and has no hold requirement
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_max_delay 1428 -ignore_clock_latency -from [get_ports rst_mac_n]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rst_apb_n}]

# apb crossings
# pclk is asynchronous to the fast clocks, and every signal between them passes a two-flop
# synchronizer or is held stable while a synchronized handshake samples it. each direction is
# bounded by the faster clock's period so that the data settles within one sampling cycle,
# and hold is not checked because the handshake decides when the data is taken.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 1428 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mac]
set_max_delay 1428 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_mac}]
set_false_path -hold -from [get_clocks {clk_core clk_mac}] -to [get_clocks pclk]
