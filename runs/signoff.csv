name,figure,value
hje_join,bench_probe_latency,12
hje_join,cell_area_um2,6657.18
hje_join,core_area_um2,24954
hje_join,die_area_um2,25570.5
hje_join,excepted_endpoints,0
hje_join,exceptions,2
hje_join,hold_slack_ns,0.009964
hje_join,period_ns,0.909
hje_join,power_mw,28.2155
hje_join,setup_slack_ns,0.012931
hje_join,synth_cells,29307
hje_join,timed_endpoints,41048
hje_join,wire_length_um,442175
hje_join-b,bench_probe_latency,12
hje_join-b,cell_area_um2,7363.77
hje_join-b,core_area_um2,24954
hje_join-b,die_area_um2,25570.5
hje_join-b,excepted_endpoints,0
hje_join-b,exceptions,2
hje_join-b,hold_slack_ns,0.009895
hje_join-b,period_ns,0.909
hje_join-b,power_mw,64.3572
hje_join-b,setup_slack_ns,0.002119
hje_join-b,synth_cells,36730
hje_join-b,timed_endpoints,40880
hje_join-b,wire_length_um,441640
hje_lane,bench_partition_rows_per_kcycle,7099
hje_lane,cell_area_um2,4091.18
hje_lane,core_area_um2,10951.9
hje_lane,die_area_um2,11350.7
hje_lane,excepted_endpoints,0
hje_lane,exceptions,2
hje_lane,hold_slack_ns,0.006136
hje_lane,period_ns,0.909
hje_lane,power_mw,15.7731
hje_lane,setup_slack_ns,0.006415
hje_lane,synth_cells,20669
hje_lane,timed_endpoints,25347
hje_lane,wire_length_um,287597
hje_lane-b,bench_partition_rows_per_kcycle,7103
hje_lane-b,cell_area_um2,4100.84
hje_lane-b,core_area_um2,10951.9
hje_lane-b,die_area_um2,11350.7
hje_lane-b,excepted_endpoints,0
hje_lane-b,exceptions,2
hje_lane-b,hold_slack_ns,0.010879
hje_lane-b,period_ns,0.909
hje_lane-b,power_mw,15.7661
hje_lane-b,setup_slack_ns,0.010072
hje_lane-b,synth_cells,20715
hje_lane-b,timed_endpoints,25230
hje_lane-b,wire_length_um,286140
hje_top,bench_partition_rows_per_kcycle,7099
hje_top,bench_probe_latency,12
hje_top,cell_area_um2,6377.9
hje_top,core_area_um2,106022
hje_top,die_area_um2,108477
hje_top,excepted_endpoints,336
hje_top,exceptions,14
hje_top,hold_slack_ns,0.011674
hje_top,max_delays_ns,0.909
hje_top,period_ns,0.909
hje_top,power_mw,105.041
hje_top,setup_slack_ns,0.019782
hje_top,synth_cells,21678
hje_top,timed_endpoints,42460
hje_top,wire_length_um,589148
hje_top-b,bench_partition_rows_per_kcycle,7103
hje_top-b,bench_probe_latency,12
hje_top-b,cell_area_um2,6447.25
hje_top-b,core_area_um2,106022
hje_top-b,die_area_um2,108477
hje_top-b,excepted_endpoints,336
hje_top-b,exceptions,14
hje_top-b,hold_slack_ns,0.010379
hje_top-b,max_delays_ns,0.909
hje_top-b,period_ns,0.909
hje_top-b,power_mw,373.293
hje_top-b,setup_slack_ns,0.032372
hje_top-b,synth_cells,30845
hje_top-b,timed_endpoints,42312
hje_top-b,wire_length_um,760575
