# Congestion estimate of the placed design by a global route, which is not kept

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report $build_dir/reports/3_place.congestion.rpt
set channel [open $report w]
puts $channel [capture_output {
  global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/3_place.congestion.drc
}]
close $channel
