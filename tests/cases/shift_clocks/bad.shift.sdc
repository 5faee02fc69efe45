# Test case, scan shift mode with scan_en held at the port (times in ps)

# clk
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift
# We hold scan_en at 1 at the port, so the timer passes no edge through the gate.
set_case_analysis 1 [get_ports scan_en]

# Scan ports
set_input_delay -clock clk 3000 [get_ports scan_in]
set_output_delay -clock clk 3000 [get_ports scan_out]
