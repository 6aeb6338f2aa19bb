name,figure,value
mce_slice,bench_completion_latency_cycles,7
mce_slice,bench_cycles,7421
mce_slice,bench_write_gbps,32
mce_slice,bench_write_latency_cycles,10
mce_slice,cell_area_um2,5964.82
mce_slice,core_area_um2,15898.7
mce_slice,die_area_um2,16448.1
mce_slice,excepted_endpoints,0
mce_slice,exceptions,4
mce_slice,hold_slack_ns,0.007078
mce_slice,period_ns,1
mce_slice,power_mw,39.4948
mce_slice,setup_slack_ns,0.013613
mce_slice,synth_cells,26152
mce_slice,timed_endpoints,37116
mce_slice,wire_length_um,466834
mce_top,bench_completion_latency_cycles,7
mce_top,bench_cycles,7421
mce_top,bench_write_gbps,32
mce_top,bench_write_latency_cycles,10
mce_top,cell_area_um2,5292.55
mce_top,core_area_um2,161971
mce_top,die_area_um2,162904
mce_top,excepted_endpoints,1882
mce_top,exceptions,16
mce_top,hold_slack_ns,0.008025
mce_top,max_delays_ns,1
mce_top,period_ns,1
mce_top,power_mw,335.539
mce_top,setup_slack_ns,0.021429
mce_top,synth_cells,25098
mce_top,timed_endpoints,47549
mce_top,wire_length_um,388397
