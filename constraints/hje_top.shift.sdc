# hje_top, scan shift mode (times in ps, loads in fF)

# clk
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift
# Both clocks run at the tester's 100 MHz, and every register shifts. A netlist from synthesis
# has no scan flops yet.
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

# Tail and head memories
# The kit ships only typical views of these two macros, so their delays get 10% either way.
set macros [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Drivers and loads
# The router, the aggregator and the ring neighbour drive every input through a BUFx4. The router
# abuts the north edge (4 fF); the aggregator and the ring sit across a channel (10 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {rows_* wr_* scan_out*}]
set_load 10 [get_ports {res_* ring_in_* ring_out_*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Rows in, from the router
set inputs [get_ports {rows_tdata* rows_tkeep* rows_tlast rows_tvalid}]
set_input_delay {*}$outside -max 364 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports rows_tready]
set_output_delay {*}$outside -max 364 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Page writes, to the router
set outputs [get_ports {wr_awid* wr_awaddr* wr_awlen* wr_awsize* wr_awburst* wr_awvalid
    wr_wdata* wr_wstrb* wr_wlast wr_wvalid wr_bready}]
set_output_delay {*}$outside -max 364 $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports {wr_awready wr_wready wr_bid* wr_bresp* wr_bvalid}]
set_input_delay {*}$outside -max 364 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Results, to the aggregator
set outputs [get_ports {res_tdata* res_tkeep* res_tlast res_tvalid}]
set_output_delay {*}$outside -max 455 $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports res_tready]
set_input_delay {*}$outside -max 455 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Register ring
set inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 2500 $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 2500 $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# Scan chains
# The tester takes 30% of the period outside the block.
# Chains 0 to 23 run on clk, chain 24 on ring_clk. scan_en reaches the clock gates' free test
# enables, all of them on clk, so it is timed like the scan inputs of clk.
set inputs [get_ports {scan_en scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set ring_inputs [get_ports {scan_in[24]}]
set ring_outputs [get_ports {scan_out[24]}]
set inputs [delete_from_list $inputs $ring_inputs]
set outputs [delete_from_list $outputs $ring_outputs]
set_input_delay {*}$outside -max [expr {round(0.3 * $period)}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {round(0.3 * $period)}] $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$ring_outside -max [expr {round(0.3 * $ring_period)}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {round(0.3 * $ring_period)}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n assert at any time and leave reset through the synchronizer of their
# domain, so we bound their wires by 909 ps, one functional clk period, and drop the hold check
# they have no use for.
set bound 909
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $bound -from $resets
set_false_path -hold -from $resets

# clk and ring_clk crossings
# The clocks are asynchronous. Only handshake toggles cross into synchronizers, beside request and
# answer words that stay still until the toggle comes back. We bound every crossing by the same
# 909 ps, so a word settles well before the synchronized toggle is seen, and drop its hold check.
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
