# hje_lane, scan shift mode (times in ps, loads in fF)

# clk
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift
# Every register shifts at the tester's 100 MHz. A netlist from synthesis has no scan flops yet.
set scan_flops [get_cells -hierarchical -filter {ref_name =~ SDF*} *]
set scan_enables [get_pins -of_objects $scan_flops -filter {name == SE}]
if {[llength $scan_enables]} {
    # We hold scan_en at 1 at the scan flops' enable pins only. The timer passes no edge through
    # the kit's clock gate while its test enable is held at 1, but passes the clock through a gate
    # whose test enable is free, as through an open gate.
    set_case_analysis 1 $scan_enables
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register files
# The kit ships only a typical view of the register file, so its delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Top-level repeaters at the pins
# Each pin faces a repeater of the top: a BUFx4 drives it, and it sees one BUFx4 input with
# about 20 um of M4 to M6 wire (0.7 fF plus 3.4 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Boundary budget
# Every boundary signal leaves a register on one side and enters a register on the other, with
# the top's repeated wire between them: up to 350 um on M6 and M7, about 200 ps at SS with a
# repeater every 80 um. The two sides share what is left of the period after setup uncertainty
# equally (341 ps each at 909 ps), so a port counts the wire and the far side's share as outside
# delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set wire 200
set share [expr {($period - 27 - $wire) / 2}]
set boundary [expr {$wire + $share}]

# Job control and reset
set inputs [get_ports {rst_n job_start job_pass*}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs

# Rows in
set inputs [get_ports {in_valid in_keep* in_rows* in_last}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports in_credit]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# Beats out
set outputs [get_ports {out_valid out_data* out_mask* out_part* out_seq* out_last flush_done}]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports out_credit]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs

# Histogram read
set inputs [get_ports hist_addr*]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports hist_data*]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
# scan_en reaches the clock gates' free test enables, so it is timed like the scan inputs.
set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs
