# the lost_count change's logic, synthesized alone before it joins the routed database
# The clock is 300 ps shorter than clk_core's, so that the arithmetic keeps
# time once its cells are spread over free sites among routed wires, where
# a build for 564 ps came out 950 ps long. Its inputs are register outputs
# and the response outputs end at pclk registers.
create_clock -name clk_core -period 414 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_input_delay 100 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]
