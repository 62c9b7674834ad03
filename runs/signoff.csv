name,figure,value
tdc_partition,bench_contended_latency_cycles,70
tdc_partition,bench_dropped_hits,0
tdc_partition,bench_latency_cycles,7
tdc_partition,bench_latency_spread_cycles,0
tdc_partition,bench_stamps_per_kcycle,1000
tdc_partition,cell_area_um2,2389.43
tdc_partition,core_area_um2,5163.42
tdc_partition,die_area_um2,5163.42
tdc_partition,excepted_endpoints,0
tdc_partition,exceptions,1
tdc_partition,hold_slack_ns,0.004046
tdc_partition,period_ns,0.943
tdc_partition,power_mw,59.6285
tdc_partition,setup_slack_ns,0.069448
tdc_partition,synth_cells,11193
tdc_partition,timed_endpoints,21047
tdc_partition,wire_length_um,89298.8
tdc_top,bench_contended_latency_cycles,70
tdc_top,bench_dropped_hits,0
tdc_top,bench_latency_cycles,7
tdc_top,bench_latency_spread_cycles,0
tdc_top,bench_stamps_per_kcycle,1000
tdc_top,cell_area_um2,2037.86
tdc_top,core_area_um2,68845.6
tdc_top,die_area_um2,68845.6
tdc_top,excepted_endpoints,4944
tdc_top,exceptions,14
tdc_top,hold_slack_ns,0.005174
tdc_top,max_delays_ns,10.943
tdc_top,period_ns,0.943
tdc_top,power_mw,108.359
tdc_top,setup_slack_ns,0.140756
tdc_top,synth_cells,9364
tdc_top,timed_endpoints,17868
tdc_top,wire_length_um,143439
