# The lanes' clk pins sit behind eight buffers that the join unit's and the top's registers don't see
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d_in]
set_output_delay -clock clk 0 [get_ports q_out]
