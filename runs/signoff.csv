name,figure,value
tdc_partition,bench_contended_latency_cycles,70
tdc_partition,bench_dropped_hits,0
tdc_partition,bench_latency_cycles,7
tdc_partition,bench_latency_spread_cycles,0
tdc_partition,bench_stamps_per_kcycle,1000
tdc_partition,cell_area_um2,2406.62
tdc_partition,core_area_um2,5163.42
tdc_partition,die_area_um2,5163.42
tdc_partition,excepted_endpoints,0
tdc_partition,exceptions,1
tdc_partition,hold_slack_ns,0.004573
tdc_partition,period_ns,0.943
tdc_partition,power_mw,59.4858
tdc_partition,setup_slack_ns,0.064805
tdc_partition,synth_cells,11193
tdc_partition,timed_endpoints,21101
tdc_partition,wire_length_um,92867.4
tdc_partition_1333,bench_contended_latency_cycles,70
tdc_partition_1333,bench_dropped_hits,0
tdc_partition_1333,bench_latency_cycles,7
tdc_partition_1333,bench_latency_spread_cycles,0
tdc_partition_1333,bench_stamps_per_kcycle,1000
tdc_partition_1333,cell_area_um2,2446.1
tdc_partition_1333,core_area_um2,5163.42
tdc_partition_1333,die_area_um2,5163.42
tdc_partition_1333,excepted_endpoints,0
tdc_partition_1333,exceptions,1
tdc_partition_1333,hold_slack_ns,0.006485
tdc_partition_1333,period_ns,0.75
tdc_partition_1333,power_mw,74.3912
tdc_partition_1333,setup_slack_ns,0.038659
tdc_partition_1333,synth_cells,11614
tdc_partition_1333,timed_endpoints,21101
tdc_partition_1333,wire_length_um,94813.7
tdc_partition_depth4,bench_contended_latency_cycles,38
tdc_partition_depth4,bench_dropped_hits,0
tdc_partition_depth4,bench_latency_cycles,7
tdc_partition_depth4,bench_latency_spread_cycles,0
tdc_partition_depth4,bench_stamps_per_kcycle,1000
tdc_partition_depth4,cell_area_um2,1822.57
tdc_partition_depth4,core_area_um2,4283.02
tdc_partition_depth4,die_area_um2,4283.02
tdc_partition_depth4,excepted_endpoints,0
tdc_partition_depth4,exceptions,1
tdc_partition_depth4,hold_slack_ns,0.004788
tdc_partition_depth4,period_ns,0.943
tdc_partition_depth4,power_mw,59.2021
tdc_partition_depth4,setup_slack_ns,0.057078
tdc_partition_depth4,synth_cells,8996
tdc_partition_depth4,timed_endpoints,15205
tdc_partition_depth4,wire_length_um,69909.7
tdc_partition_fast,bench_contended_latency_cycles,70
tdc_partition_fast,bench_dropped_hits,0
tdc_partition_fast,bench_latency_cycles,7
tdc_partition_fast,bench_latency_spread_cycles,0
tdc_partition_fast,bench_stamps_per_kcycle,1000
tdc_partition_fast,cell_area_um2,2405.8
tdc_partition_fast,core_area_um2,5163.42
tdc_partition_fast,die_area_um2,5163.42
tdc_partition_fast,excepted_endpoints,0
tdc_partition_fast,exceptions,1
tdc_partition_fast,hold_slack_ns,0.006656
tdc_partition_fast,period_ns,0.833
tdc_partition_fast,power_mw,67.2632
tdc_partition_fast,setup_slack_ns,0.046815
tdc_partition_fast,synth_cells,11245
tdc_partition_fast,timed_endpoints,21101
tdc_partition_fast,wire_length_um,91854.9
tdc_partition_rev3,bench_contended_latency_cycles,70
tdc_partition_rev3,bench_dropped_hits,0
tdc_partition_rev3,bench_latency_cycles,7
tdc_partition_rev3,bench_latency_spread_cycles,0
tdc_partition_rev3,bench_stamps_per_kcycle,1000
tdc_partition_rev3,cell_area_um2,2406.62
tdc_partition_rev3,core_area_um2,5163.42
tdc_partition_rev3,die_area_um2,5163.42
tdc_partition_rev3,excepted_endpoints,0
tdc_partition_rev3,exceptions,1
tdc_partition_rev3,hold_slack_ns,0.00428
tdc_partition_rev3,period_ns,0.943
tdc_partition_rev3,power_mw,59.4907
tdc_partition_rev3,setup_slack_ns,0.064762
tdc_partition_rev3,synth_cells,11187
tdc_partition_rev3,timed_endpoints,21101
tdc_partition_rev3,wire_length_um,93450.9
tdc_top,bench_contended_latency_cycles,70
tdc_top,bench_dropped_hits,0
tdc_top,bench_latency_cycles,7
tdc_top,bench_latency_spread_cycles,0
tdc_top,bench_stamps_per_kcycle,1000
tdc_top,cell_area_um2,2087.75
tdc_top,core_area_um2,68845.6
tdc_top,die_area_um2,68845.6
tdc_top,excepted_endpoints,4984
tdc_top,exceptions,14
tdc_top,hold_slack_ns,0.004476
tdc_top,max_delays_ns,10.943
tdc_top,period_ns,0.943
tdc_top,power_mw,108.373
tdc_top,setup_slack_ns,0.180639
tdc_top,synth_cells,9366
tdc_top,timed_endpoints,17928
tdc_top,wire_length_um,147457
tdc_top_1333,bench_contended_latency_cycles,70
tdc_top_1333,bench_dropped_hits,0
tdc_top_1333,bench_latency_cycles,7
tdc_top_1333,bench_latency_spread_cycles,0
tdc_top_1333,bench_stamps_per_kcycle,1000
tdc_top_1333,cell_area_um2,2141.34
tdc_top_1333,core_area_um2,68845.6
tdc_top_1333,die_area_um2,68845.6
tdc_top_1333,excepted_endpoints,4984
tdc_top_1333,exceptions,14
tdc_top_1333,hold_slack_ns,0.007018
tdc_top_1333,max_delays_ns,10.75
tdc_top_1333,period_ns,0.75
tdc_top_1333,power_mw,133.777
tdc_top_1333,setup_slack_ns,0.084749
tdc_top_1333,synth_cells,9922
tdc_top_1333,timed_endpoints,17928
tdc_top_1333,wire_length_um,149645
tdc_top_depth4,bench_contended_latency_cycles,38
tdc_top_depth4,bench_dropped_hits,0
tdc_top_depth4,bench_latency_cycles,7
tdc_top_depth4,bench_latency_spread_cycles,0
tdc_top_depth4,bench_stamps_per_kcycle,1000
tdc_top_depth4,cell_area_um2,2077.29
tdc_top_depth4,core_area_um2,59316.6
tdc_top_depth4,die_area_um2,59316.6
tdc_top_depth4,excepted_endpoints,4984
tdc_top_depth4,exceptions,14
tdc_top_depth4,hold_slack_ns,0.003744
tdc_top_depth4,max_delays_ns,10.943
tdc_top_depth4,period_ns,0.943
tdc_top_depth4,power_mw,104.828
tdc_top_depth4,setup_slack_ns,0.138368
tdc_top_depth4,synth_cells,9356
tdc_top_depth4,timed_endpoints,17928
tdc_top_depth4,wire_length_um,138803
tdc_top_fast,bench_contended_latency_cycles,70
tdc_top_fast,bench_dropped_hits,0
tdc_top_fast,bench_latency_cycles,7
tdc_top_fast,bench_latency_spread_cycles,0
tdc_top_fast,bench_stamps_per_kcycle,1000
tdc_top_fast,cell_area_um2,2097.74
tdc_top_fast,core_area_um2,68845.6
tdc_top_fast,die_area_um2,68845.6
tdc_top_fast,excepted_endpoints,4984
tdc_top_fast,exceptions,14
tdc_top_fast,hold_slack_ns,0.006973
tdc_top_fast,max_delays_ns,10.833
tdc_top_fast,period_ns,0.833
tdc_top_fast,power_mw,121.898
tdc_top_fast,setup_slack_ns,0.044853
tdc_top_fast,synth_cells,10074
tdc_top_fast,timed_endpoints,17928
tdc_top_fast,wire_length_um,195450
tdc_top_rev2,bench_contended_latency_cycles,70
tdc_top_rev2,bench_dropped_hits,0
tdc_top_rev2,bench_latency_cycles,7
tdc_top_rev2,bench_latency_spread_cycles,0
tdc_top_rev2,bench_stamps_per_kcycle,1000
tdc_top_rev2,cell_area_um2,2087.75
tdc_top_rev2,core_area_um2,68845.6
tdc_top_rev2,die_area_um2,68845.6
tdc_top_rev2,excepted_endpoints,4984
tdc_top_rev2,exceptions,14
tdc_top_rev2,hold_slack_ns,0.004392
tdc_top_rev2,max_delays_ns,10.943
tdc_top_rev2,period_ns,0.943
tdc_top_rev2,power_mw,108.374
tdc_top_rev2,setup_slack_ns,0.180639
tdc_top_rev2,synth_cells,9357
tdc_top_rev2,timed_endpoints,17928
tdc_top_rev2,wire_length_um,147692
tdc_top_rev3,bench_contended_latency_cycles,70
tdc_top_rev3,bench_dropped_hits,0
tdc_top_rev3,bench_latency_cycles,7
tdc_top_rev3,bench_latency_spread_cycles,0
tdc_top_rev3,bench_stamps_per_kcycle,1000
tdc_top_rev3,cell_area_um2,2071.7
tdc_top_rev3,core_area_um2,68845.6
tdc_top_rev3,die_area_um2,68845.6
tdc_top_rev3,excepted_endpoints,4984
tdc_top_rev3,exceptions,14
tdc_top_rev3,hold_slack_ns,0.003384
tdc_top_rev3,max_delays_ns,10.943
tdc_top_rev3,period_ns,0.943
tdc_top_rev3,power_mw,107.19
tdc_top_rev3,setup_slack_ns,0.181097
tdc_top_rev3,synth_cells,9353
tdc_top_rev3,timed_endpoints,17928
tdc_top_rev3,wire_length_um,145110
