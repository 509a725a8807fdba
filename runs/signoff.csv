name,figure,value
sbc8_slice,bench_latency_spread_cycles,0
sbc8_slice,bench_load_bytes_per_cycle,256
sbc8_slice,bench_load_bytes_per_cycle_per_slice,32
sbc8_slice,bench_load_latency_cycles,5
sbc8_slice,bench_partial_stores_per_cycle,0.393
sbc8_slice,bench_store_bytes_per_cycle,256
sbc8_slice,bench_store_bytes_per_cycle_per_slice,32
sbc8_slice,bench_store_latency_cycles,6
sbc8_slice,cell_area_um2,11059.5
sbc8_slice,core_area_um2,29591.1
sbc8_slice,die_area_um2,30356.7
sbc8_slice,excepted_endpoints,0
sbc8_slice,exceptions,2
sbc8_slice,hold_slack_ns,0.009849
sbc8_slice,period_ns,1
sbc8_slice,power_mw,49.4054
sbc8_slice,setup_slack_ns,0.043708
sbc8_slice,synth_cells,54101
sbc8_slice,timed_endpoints,66938
sbc8_slice,wire_length_um,683599
sbc8_top,bench_latency_spread_cycles,0
sbc8_top,bench_load_bytes_per_cycle,256
sbc8_top,bench_load_bytes_per_cycle_per_slice,32
sbc8_top,bench_load_latency_cycles,5
sbc8_top,bench_partial_stores_per_cycle,0.393
sbc8_top,bench_store_bytes_per_cycle,256
sbc8_top,bench_store_bytes_per_cycle_per_slice,32
sbc8_top,bench_store_latency_cycles,6
sbc8_top,cell_area_um2,2988.55
sbc8_top,core_area_um2,272230
sbc8_top,die_area_um2,272887
sbc8_top,excepted_endpoints,260
sbc8_top,exceptions,6
sbc8_top,hold_slack_ns,0.005187
sbc8_top,multicycles,3
sbc8_top,period_ns,1
sbc8_top,power_mw,411.615
sbc8_top,setup_slack_ns,0.004606
sbc8_top,synth_cells,3097
sbc8_top,timed_endpoints,28048
sbc8_top,wire_length_um,1.01333e+06
sbc_slice,bench_latency_spread_cycles,0
sbc_slice,bench_load_bytes_per_cycle,192
sbc_slice,bench_load_bytes_per_cycle_per_slice,32
sbc_slice,bench_load_latency_cycles,5
sbc_slice,bench_partial_stores_per_cycle,0.392
sbc_slice,bench_store_bytes_per_cycle,192
sbc_slice,bench_store_bytes_per_cycle_per_slice,32
sbc_slice,bench_store_latency_cycles,6
sbc_slice,cell_area_um2,10915.4
sbc_slice,core_area_um2,29588.4
sbc_slice,die_area_um2,30383.3
sbc_slice,excepted_endpoints,0
sbc_slice,exceptions,2
sbc_slice,hold_slack_ns,0.010392
sbc_slice,period_ns,1
sbc_slice,power_mw,49.653
sbc_slice,setup_slack_ns,0.031943
sbc_slice,synth_cells,54101
sbc_slice,timed_endpoints,66938
sbc_slice,wire_length_um,683299
sbc_top,bench_latency_spread_cycles,0
sbc_top,bench_load_bytes_per_cycle,192
sbc_top,bench_load_bytes_per_cycle_per_slice,32
sbc_top,bench_load_latency_cycles,5
sbc_top,bench_partial_stores_per_cycle,0.392
sbc_top,bench_store_bytes_per_cycle,192
sbc_top,bench_store_bytes_per_cycle_per_slice,32
sbc_top,bench_store_latency_cycles,6
sbc_top,cell_area_um2,2415
sbc_top,core_area_um2,205321
sbc_top,die_area_um2,205887
sbc_top,excepted_endpoints,196
sbc_top,exceptions,6
sbc_top,hold_slack_ns,0.008217
sbc_top,multicycles,3
sbc_top,period_ns,1
sbc_top,power_mw,310.072
sbc_top,setup_slack_ns,0.017961
sbc_top,synth_cells,2867
sbc_top,timed_endpoints,22360
sbc_top,wire_length_um,690745
