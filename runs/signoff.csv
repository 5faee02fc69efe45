name,figure,value
hje_join,bench_probe_latency,12
hje_join,bench_spill_rows_per_cycle,1.007
hje_join,cell_area_um2,6611.83
hje_join,core_area_um2,24954
hje_join,die_area_um2,25570.5
hje_join,excepted_endpoints,0
hje_join,exceptions,2
hje_join,hold_slack_ns,0.004767
hje_join,period_ns,0.909
hje_join,power_mw,28.019
hje_join,setup_slack_ns,0.004703
hje_join,synth_cells,29585
hje_join,timed_endpoints,41132
hje_join,wire_length_um,451869
hje_join-b,bench_probe_latency,12
hje_join-b,bench_spill_rows_per_cycle,1.007
hje_join-b,cell_area_um2,6631.63
hje_join-b,core_area_um2,24954
hje_join-b,die_area_um2,25570.5
hje_join-b,excepted_endpoints,0
hje_join-b,exceptions,2
hje_join-b,hold_slack_ns,0.005106
hje_join-b,period_ns,0.909
hje_join-b,power_mw,28.0367
hje_join-b,setup_slack_ns,-0.041609
hje_join-b,synth_cells,30053
hje_join-b,timed_endpoints,41132
hje_join-b,wire_length_um,459428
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
hje_lane-b,cell_area_um2,4095.76
hje_lane-b,core_area_um2,10951.9
hje_lane-b,die_area_um2,11350.7
hje_lane-b,excepted_endpoints,0
hje_lane-b,exceptions,2
hje_lane-b,hold_slack_ns,0.006154
hje_lane-b,period_ns,0.909
hje_lane-b,power_mw,15.7746
hje_lane-b,setup_slack_ns,0.006133
hje_lane-b,synth_cells,20715
hje_lane-b,timed_endpoints,25347
hje_lane-b,wire_length_um,287994
hje_top,bench_partition_rows_per_kcycle,7099
hje_top,bench_probe_latency,12
hje_top,cell_area_um2,6434.71
hje_top,core_area_um2,106022
hje_top,die_area_um2,108477
hje_top,excepted_endpoints,336
hje_top,exceptions,14
hje_top,hold_slack_ns,0.011442
hje_top,max_delays_ns,0.909
hje_top,own_cells_power_mw,11.4474
hje_top,period_ns,0.909
hje_top,power_mw,104.628
hje_top,setup_slack_ns,0.024071
hje_top,synth_cells,22875
hje_top,timed_endpoints,44632
hje_top,wire_length_um,593431
hje_top-b,bench_partition_rows_per_kcycle,7103
hje_top-b,bench_probe_latency,12
hje_top-b,cell_area_um2,6437.58
hje_top-b,core_area_um2,106022
hje_top-b,die_area_um2,108477
hje_top-b,excepted_endpoints,336
hje_top-b,exceptions,14
hje_top-b,hold_slack_ns,0.011442
hje_top-b,max_delays_ns,0.909
hje_top-b,own_cells_power_mw,11.4458
hje_top-b,period_ns,0.909
hje_top-b,power_mw,104.649
hje_top-b,setup_slack_ns,0.028614
hje_top-b,synth_cells,22963
hje_top-b,timed_endpoints,44638
hje_top-b,wire_length_um,594841
