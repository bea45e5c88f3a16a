name,figure,value
fre_channel,bench_bist_idle_cycles,10357
fre_channel,bench_bist_refused_cycles,65700
fre_channel,bench_bound_cycles_per_row,16
fre_channel,bench_capacity_cycles_per_row,32
fre_channel,bench_cycles_per_row,16
fre_channel,bench_lane_cycles_per_row_13,16.5
fre_channel,bench_lane_cycles_per_row_5,16
fre_channel,bench_lane_cycles_per_row_9,16.5
fre_channel,bench_lane_drop_cycles_per_row,19
fre_channel,bench_lane_keep_cycles_per_row,20
fre_channel,bench_latency_cycles,16
fre_channel,cell_area_um2,355254
fre_channel,core_area_um2,1.0959e+06
fre_channel,die_area_um2,1.12338e+06
fre_channel,excepted_endpoints,3276
fre_channel,exceptions,14
fre_channel,hold_slack_ns,0.060408
fre_channel,max_delays_ns,33.0425
fre_channel,period_ns,8.695
fre_channel,power_mw,17.3568
fre_channel,setup_slack_ns,0.571749
fre_channel,synth_cells,15655
fre_channel,timed_endpoints,29788
fre_channel,wire_length_um,1.27398e+06
fre_channel_12,bench_bist_idle_cycles,10357
fre_channel_12,bench_bist_refused_cycles,65700
fre_channel_12,bench_bound_cycles_per_row,16
fre_channel_12,bench_capacity_cycles_per_row,32
fre_channel_12,bench_cycles_per_row,16
fre_channel_12,bench_lane_cycles_per_row_13,16.5
fre_channel_12,bench_lane_cycles_per_row_5,16
fre_channel_12,bench_lane_cycles_per_row_9,16.5
fre_channel_12,bench_lane_drop_cycles_per_row,19
fre_channel_12,bench_lane_keep_cycles_per_row,20
fre_channel_12,bench_latency_cycles,16
fre_channel_12,cell_area_um2,351097
fre_channel_12,core_area_um2,1.0959e+06
fre_channel_12,die_area_um2,1.12338e+06
fre_channel_12,excepted_endpoints,3282
fre_channel_12,exceptions,14
fre_channel_12,hold_slack_ns,0.03708
fre_channel_12,max_delays_ns,33.0425
fre_channel_12,period_ns,8.695
fre_channel_12,power_mw,16.8908
fre_channel_12,setup_slack_ns,0.518634
fre_channel_12,synth_cells,15598
fre_channel_12,timed_endpoints,29812
fre_channel_12,wire_length_um,1.29973e+06
fre_channel_125,bench_bist_idle_cycles,10358
fre_channel_125,bench_bist_refused_cycles,65699
fre_channel_125,bench_bound_cycles_per_row,16
fre_channel_125,bench_capacity_cycles_per_row,32
fre_channel_125,bench_cycles_per_row,16
fre_channel_125,bench_lane_cycles_per_row_13,16.5
fre_channel_125,bench_lane_cycles_per_row_5,16
fre_channel_125,bench_lane_cycles_per_row_9,16.5
fre_channel_125,bench_lane_drop_cycles_per_row,19
fre_channel_125,bench_lane_keep_cycles_per_row,20
fre_channel_125,bench_latency_cycles,16
fre_channel_125,cell_area_um2,353467
fre_channel_125,core_area_um2,1.0959e+06
fre_channel_125,die_area_um2,1.12338e+06
fre_channel_125,excepted_endpoints,3276
fre_channel_125,exceptions,14
fre_channel_125,hold_slack_ns,0.054763
fre_channel_125,max_delays_ns,32
fre_channel_125,period_ns,8
fre_channel_125,power_mw,18.1356
fre_channel_125,setup_slack_ns,0.635958
fre_channel_125,synth_cells,15637
fre_channel_125,timed_endpoints,29788
fre_channel_125,wire_length_um,1.27458e+06
fre_channel_125lp,bench_bist_idle_cycles,10358
fre_channel_125lp,bench_bist_refused_cycles,65699
fre_channel_125lp,bench_bound_cycles_per_row,16
fre_channel_125lp,bench_capacity_cycles_per_row,32
fre_channel_125lp,bench_cycles_per_row,16
fre_channel_125lp,bench_lane_cycles_per_row_13,16.5
fre_channel_125lp,bench_lane_cycles_per_row_5,16
fre_channel_125lp,bench_lane_cycles_per_row_9,16.5
fre_channel_125lp,bench_lane_drop_cycles_per_row,19
fre_channel_125lp,bench_lane_keep_cycles_per_row,20
fre_channel_125lp,bench_latency_cycles,16
fre_channel_125lp,cell_area_um2,355196
fre_channel_125lp,core_area_um2,1.0959e+06
fre_channel_125lp,die_area_um2,1.12338e+06
fre_channel_125lp,excepted_endpoints,3340
fre_channel_125lp,exceptions,14
fre_channel_125lp,hold_slack_ns,0.019874
fre_channel_125lp,max_delays_ns,32
fre_channel_125lp,period_ns,8
fre_channel_125lp,power_mw,15.4231
fre_channel_125lp,setup_slack_ns,0.883206
fre_channel_125lp,synth_cells,15722
fre_channel_125lp,timed_endpoints,29848
fre_channel_125lp,wire_length_um,1.26769e+06
fre_channel_23,bench_bist_idle_cycles,10358
fre_channel_23,bench_bist_refused_cycles,65699
fre_channel_23,bench_bound_cycles_per_row,16
fre_channel_23,bench_capacity_cycles_per_row,32
fre_channel_23,bench_cycles_per_row,16
fre_channel_23,bench_lane_cycles_per_row_13,16.5
fre_channel_23,bench_lane_cycles_per_row_5,16
fre_channel_23,bench_lane_cycles_per_row_9,16.5
fre_channel_23,bench_lane_drop_cycles_per_row,19
fre_channel_23,bench_lane_keep_cycles_per_row,20
fre_channel_23,bench_latency_cycles,16
fre_channel_23,cell_area_um2,356682
fre_channel_23,core_area_um2,1.0959e+06
fre_channel_23,die_area_um2,1.12338e+06
fre_channel_23,excepted_endpoints,3346
fre_channel_23,exceptions,14
fre_channel_23,hold_slack_ns,0.075005
fre_channel_23,max_delays_ns,32
fre_channel_23,period_ns,8
fre_channel_23,power_mw,15.5169
fre_channel_23,setup_slack_ns,0.311887
fre_channel_23,synth_cells,15686
fre_channel_23,timed_endpoints,29872
fre_channel_23,wire_length_um,1.27195e+06
swingle_fre,bench_bist_idle_cycles,10357
swingle_fre,bench_bist_refused_cycles,65700
swingle_fre,bench_bound_cycles_per_row,16
swingle_fre,bench_capacity_cycles_per_row,32
swingle_fre,bench_cycles_per_row,16
swingle_fre,bench_lane_cycles_per_row_13,16.5
swingle_fre,bench_lane_cycles_per_row_5,16
swingle_fre,bench_lane_cycles_per_row_9,16.5
swingle_fre,bench_lane_drop_cycles_per_row,19
swingle_fre,bench_lane_keep_cycles_per_row,20
swingle_fre,bench_latency_cycles,16
swingle_fre,cell_area_um2,366841
swingle_fre,core_area_um2,6.36643e+06
swingle_fre,die_area_um2,6.47328e+06
swingle_fre,excepted_endpoints,4994
swingle_fre,exceptions,19
swingle_fre,hold_slack_ns,0.082656
swingle_fre,max_delays_ns,66.085
swingle_fre,period_ns,8.695
swingle_fre,power_mw,77.1531
swingle_fre,setup_slack_ns,0.306876
swingle_fre,synth_cells,8181
swingle_fre,timed_endpoints,34068
swingle_fre,wire_length_um,1.81202e+06
swingle_fre_12,bench_bist_idle_cycles,10357
swingle_fre_12,bench_bist_refused_cycles,65700
swingle_fre_12,bench_bound_cycles_per_row,16
swingle_fre_12,bench_capacity_cycles_per_row,32
swingle_fre_12,bench_cycles_per_row,16
swingle_fre_12,bench_lane_cycles_per_row_13,16.5
swingle_fre_12,bench_lane_cycles_per_row_5,16
swingle_fre_12,bench_lane_cycles_per_row_9,16.5
swingle_fre_12,bench_lane_drop_cycles_per_row,19
swingle_fre_12,bench_lane_keep_cycles_per_row,20
swingle_fre_12,bench_latency_cycles,16
swingle_fre_12,cell_area_um2,385711
swingle_fre_12,core_area_um2,6.36643e+06
swingle_fre_12,die_area_um2,6.47328e+06
swingle_fre_12,excepted_endpoints,4946
swingle_fre_12,exceptions,19
swingle_fre_12,hold_slack_ns,0.012882
swingle_fre_12,max_delays_ns,66.085
swingle_fre_12,period_ns,8.695
swingle_fre_12,power_mw,75.1421
swingle_fre_12,setup_slack_ns,0.506548
swingle_fre_12,synth_cells,8727
swingle_fre_12,timed_endpoints,35620
swingle_fre_12,wire_length_um,1.82004e+06
swingle_fre_125,bench_bist_idle_cycles,10358
swingle_fre_125,bench_bist_refused_cycles,65699
swingle_fre_125,bench_bound_cycles_per_row,16
swingle_fre_125,bench_capacity_cycles_per_row,32
swingle_fre_125,bench_cycles_per_row,16
swingle_fre_125,bench_lane_cycles_per_row_13,16.5
swingle_fre_125,bench_lane_cycles_per_row_5,16
swingle_fre_125,bench_lane_cycles_per_row_9,16.5
swingle_fre_125,bench_lane_drop_cycles_per_row,19
swingle_fre_125,bench_lane_keep_cycles_per_row,20
swingle_fre_125,bench_latency_cycles,16
swingle_fre_125,cell_area_um2,390179
swingle_fre_125,core_area_um2,6.36643e+06
swingle_fre_125,die_area_um2,6.47328e+06
swingle_fre_125,excepted_endpoints,5038
swingle_fre_125,exceptions,20
swingle_fre_125,hold_slack_ns,0.056583
swingle_fre_125,max_delays_ns,64
swingle_fre_125,period_ns,8
swingle_fre_125,power_mw,79.9458
swingle_fre_125,setup_slack_ns,0.338734
swingle_fre_125,synth_cells,8428
swingle_fre_125,timed_endpoints,34600
swingle_fre_125,wire_length_um,2.4743e+06
swingle_fre_125_eco,bench_bist_idle_cycles,10358
swingle_fre_125_eco,bench_bist_refused_cycles,65699
swingle_fre_125_eco,bench_bound_cycles_per_row,16
swingle_fre_125_eco,bench_capacity_cycles_per_row,32
swingle_fre_125_eco,bench_cycles_per_row,16
swingle_fre_125_eco,bench_lane_cycles_per_row_13,16.5
swingle_fre_125_eco,bench_lane_cycles_per_row_5,16
swingle_fre_125_eco,bench_lane_cycles_per_row_9,16.5
swingle_fre_125_eco,bench_lane_drop_cycles_per_row,19
swingle_fre_125_eco,bench_lane_keep_cycles_per_row,20
swingle_fre_125_eco,bench_latency_cycles,16
swingle_fre_125_eco,cell_area_um2,392651
swingle_fre_125_eco,core_area_um2,6.36643e+06
swingle_fre_125_eco,die_area_um2,6.47328e+06
swingle_fre_125_eco,excepted_endpoints,5052
swingle_fre_125_eco,exceptions,20
swingle_fre_125_eco,hold_slack_ns,0.015913
swingle_fre_125_eco,max_delays_ns,64
swingle_fre_125_eco,period_ns,8
swingle_fre_125_eco,power_mw,80.2969
swingle_fre_125_eco,setup_slack_ns,0.317939
swingle_fre_125_eco,synth_cells,8410
swingle_fre_125_eco,timed_endpoints,34632
swingle_fre_125_eco,wire_length_um,2.48751e+06
swingle_fre_125lp,bench_bist_idle_cycles,10358
swingle_fre_125lp,bench_bist_refused_cycles,65700
swingle_fre_125lp,bench_bound_cycles_per_row,16
swingle_fre_125lp,bench_capacity_cycles_per_row,32
swingle_fre_125lp,bench_cycles_per_row,16
swingle_fre_125lp,bench_lane_cycles_per_row_13,16.5
swingle_fre_125lp,bench_lane_cycles_per_row_5,16
swingle_fre_125lp,bench_lane_cycles_per_row_9,16.5
swingle_fre_125lp,bench_lane_drop_cycles_per_row,19
swingle_fre_125lp,bench_lane_keep_cycles_per_row,20
swingle_fre_125lp,bench_latency_cycles,16
swingle_fre_125lp,cell_area_um2,399355
swingle_fre_125lp,core_area_um2,6.36643e+06
swingle_fre_125lp,die_area_um2,6.47328e+06
swingle_fre_125lp,excepted_endpoints,5080
swingle_fre_125lp,exceptions,20
swingle_fre_125lp,hold_slack_ns,0.082127
swingle_fre_125lp,max_delays_ns,64
swingle_fre_125lp,period_ns,8
swingle_fre_125lp,power_mw,67.1397
swingle_fre_125lp,setup_slack_ns,0.350425
swingle_fre_125lp,synth_cells,8412
swingle_fre_125lp,timed_endpoints,34664
swingle_fre_125lp,wire_length_um,2.47956e+06
swingle_fre_23,bench_bist_idle_cycles,10358
swingle_fre_23,bench_bist_refused_cycles,65700
swingle_fre_23,bench_bound_cycles_per_row,16
swingle_fre_23,bench_capacity_cycles_per_row,32
swingle_fre_23,bench_cycles_per_row,16
swingle_fre_23,bench_lane_cycles_per_row_13,16.5
swingle_fre_23,bench_lane_cycles_per_row_5,16
swingle_fre_23,bench_lane_cycles_per_row_9,16.5
swingle_fre_23,bench_lane_drop_cycles_per_row,19
swingle_fre_23,bench_lane_keep_cycles_per_row,20
swingle_fre_23,bench_latency_cycles,16
swingle_fre_23,cell_area_um2,407431
swingle_fre_23,core_area_um2,6.36643e+06
swingle_fre_23,die_area_um2,6.47328e+06
swingle_fre_23,excepted_endpoints,5040
swingle_fre_23,exceptions,20
swingle_fre_23,hold_slack_ns,0.042218
swingle_fre_23,max_delays_ns,64
swingle_fre_23,period_ns,8
swingle_fre_23,power_mw,67.6062
swingle_fre_23,setup_slack_ns,0.336736
swingle_fre_23,synth_cells,8654
swingle_fre_23,timed_endpoints,35664
swingle_fre_23,wire_length_um,2.53312e+06
swingle_fre_eco,bench_bist_idle_cycles,10357
swingle_fre_eco,bench_bist_refused_cycles,65700
swingle_fre_eco,bench_bound_cycles_per_row,16
swingle_fre_eco,bench_capacity_cycles_per_row,32
swingle_fre_eco,bench_cycles_per_row,16
swingle_fre_eco,bench_lane_cycles_per_row_13,16.5
swingle_fre_eco,bench_lane_cycles_per_row_5,16
swingle_fre_eco,bench_lane_cycles_per_row_9,16.5
swingle_fre_eco,bench_lane_drop_cycles_per_row,19
swingle_fre_eco,bench_lane_keep_cycles_per_row,20
swingle_fre_eco,bench_latency_cycles,16
swingle_fre_eco,cell_area_um2,373487
swingle_fre_eco,core_area_um2,6.36643e+06
swingle_fre_eco,die_area_um2,6.47328e+06
swingle_fre_eco,excepted_endpoints,5010
swingle_fre_eco,exceptions,19
swingle_fre_eco,hold_slack_ns,0.048685
swingle_fre_eco,max_delays_ns,66.085
swingle_fre_eco,period_ns,8.695
swingle_fre_eco,power_mw,77.6228
swingle_fre_eco,setup_slack_ns,0.283586
swingle_fre_eco,synth_cells,8435
swingle_fre_eco,timed_endpoints,34628
swingle_fre_eco,wire_length_um,1.83112e+06
