# Test case, scan shift mode as the levels state it (times in ps)

# clk
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift
set scan_flops [get_cells -hierarchical -filter {ref_name =~ SDF*} *]
set scan_enables [get_pins -of_objects $scan_flops -filter {name == SE}]
if {[llength $scan_enables]} {
    # We hold scan_en at 1 at the scan flops' enable pins only, and leave the gate's free.
    set_case_analysis 1 $scan_enables
}

# Scan ports
set_input_delay -clock clk 3000 [get_ports {scan_en scan_in}]
set_output_delay -clock clk 3000 [get_ports scan_out]
