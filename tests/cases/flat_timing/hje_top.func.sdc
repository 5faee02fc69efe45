# A 200 ps clock, which the lanes' 16 inverters can't meet
create_clock -name clk -period 200 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d_in]
set_output_delay -clock clk 0 [get_ports q_out]
