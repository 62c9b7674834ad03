name,figure,value
tdc_partition,bench_contended_latency_cycles,70
tdc_partition,bench_dropped_hits,0
tdc_partition,bench_latency_cycles,7
tdc_partition,bench_latency_spread_cycles,0
tdc_partition,bench_stamps_per_kcycle,1000
tdc_partition,cell_area_um2,2564.9
tdc_partition,core_area_um2,5163.42
tdc_partition,die_area_um2,5163.42
tdc_partition,excepted_endpoints,0
tdc_partition,exceptions,1
tdc_partition,hold_slack_ns,0.005261
tdc_partition,period_ns,0.943
tdc_partition,power_mw,59.9676
tdc_partition,setup_slack_ns,0.00237
tdc_partition,synth_cells,11193
tdc_partition,timed_endpoints,21047
tdc_partition,wire_length_um,83108
tdc_top,bench_contended_latency_cycles,70
tdc_top,bench_dropped_hits,0
tdc_top,bench_latency_cycles,7
tdc_top,bench_latency_spread_cycles,0
tdc_top,bench_stamps_per_kcycle,1000
tdc_top,cell_area_um2,2045.03
tdc_top,core_area_um2,68845.6
tdc_top,die_area_um2,68845.6
tdc_top,excepted_endpoints,584
tdc_top,exceptions,15
tdc_top,hold_slack_ns,0.001223
tdc_top,max_delays_ns,10.943
tdc_top,period_ns,0.943
tdc_top,power_mw,111.128
tdc_top,setup_slack_ns,0.007886
tdc_top,synth_cells,9379
tdc_top,timed_endpoints,17868
tdc_top,wire_length_um,188120
