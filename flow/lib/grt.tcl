# Global route stage: routes on the gcell grid, repair on its parasitics, congestion report

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/$level/clock.tcl
set ::clock_tree_built 1
load_stage_corners 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook grt_start

global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -verbose

# Repair on the global routes, with the routes kept up to date around the changed cells
apply_setup_aims
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
remove_setup_aims
repair_held_nets
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt
run_hook grt_end

estimate_parasitics -global_routing
report_stage 5_1_grt
report_memory_clocks 5_1_grt
foreach clock_name $clock_nets {
  report_insertion 5_1_grt $clock_name
}
save_stage 5_1_grt
