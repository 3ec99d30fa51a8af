# the lost_count change's logic, synthesized alone before it joins the routed database
# The clock is 150 ps shorter than clk_core's, and every input arrives 200 ps
# into it, so that the cells keep time once they are spread over free sites
# between registers far apart. The response outputs end at pclk registers.
create_clock -name clk_core -period 564 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_input_delay 200 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]
