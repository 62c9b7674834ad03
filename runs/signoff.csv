name,figure,value
tdc_partition,bench_contended_latency_cycles,70
tdc_partition,bench_dropped_hits,0
tdc_partition,bench_latency_cycles,7
tdc_partition,bench_latency_spread_cycles,0
tdc_partition,bench_stamps_per_kcycle,1000
tdc_partition,cell_area_um2,2614.38
tdc_partition,core_area_um2,5178.82
tdc_partition,die_area_um2,5178.82
tdc_partition,excepted_endpoints,0
tdc_partition,exceptions,1
tdc_partition,hold_slack_ns,0.005101
tdc_partition,period_ns,0.943
tdc_partition,power_mw,60.036
tdc_partition,setup_slack_ns,0.007286
tdc_partition,synth_cells,11193
tdc_partition,timed_endpoints,21047
tdc_partition,wire_length_um,84139.1
