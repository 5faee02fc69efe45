# Detailed route stage: tracks, router checks and antennas

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage_corners 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook route_start

detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this check finds nothing by construction;
# it stays, so that a kit with rules gets its repair here.
check_antennas -report_file $build_dir/reports/5_2_route.antenna.rpt
run_hook route_end

save_stage 5_2_route
