name,figure,value
sbc8_slice,bench_latency_spread_cycles,0
sbc8_slice,bench_load_bytes_per_cycle,256
sbc8_slice,bench_load_bytes_per_cycle_per_slice,32
sbc8_slice,bench_load_latency_cycles,5
sbc8_slice,bench_partial_stores_per_cycle,0.393
sbc8_slice,bench_store_bytes_per_cycle,256
sbc8_slice,bench_store_bytes_per_cycle_per_slice,32
sbc8_slice,bench_store_latency_cycles,6
sbc8_slice,cell_area_um2,10151.2
sbc8_slice,core_area_um2,27938.5
sbc8_slice,die_area_um2,28680
sbc8_slice,excepted_endpoints,0
sbc8_slice,exceptions,2
sbc8_slice,hold_slack_ns,0.006273
sbc8_slice,period_ns,1
sbc8_slice,power_mw,40.8125
sbc8_slice,setup_slack_ns,0.011637
sbc8_slice,synth_cells,44293
sbc8_slice,timed_endpoints,67450
sbc8_slice,wire_length_um,654827
sbc8_top,bench_latency_spread_cycles,0
sbc8_top,bench_load_bytes_per_cycle,256
sbc8_top,bench_load_bytes_per_cycle_per_slice,32
sbc8_top,bench_load_latency_cycles,5
sbc8_top,bench_partial_stores_per_cycle,0.393
sbc8_top,bench_store_bytes_per_cycle,256
sbc8_top,bench_store_bytes_per_cycle_per_slice,32
sbc8_top,bench_store_latency_cycles,6
sbc8_top,cell_area_um2,2966.46
sbc8_top,core_area_um2,257475
sbc8_top,die_area_um2,258108
sbc8_top,excepted_endpoints,260
sbc8_top,exceptions,6
sbc8_top,hold_slack_ns,0.010187
sbc8_top,multicycles,3
sbc8_top,period_ns,1
sbc8_top,power_mw,343.606
sbc8_top,setup_slack_ns,0.013207
sbc8_top,synth_cells,3102
sbc8_top,timed_endpoints,28106
sbc8_top,wire_length_um,996157
sbc_slice,bench_latency_spread_cycles,0
sbc_slice,bench_load_bytes_per_cycle,192
sbc_slice,bench_load_bytes_per_cycle_per_slice,32
sbc_slice,bench_load_latency_cycles,5
sbc_slice,bench_partial_stores_per_cycle,0.392
sbc_slice,bench_store_bytes_per_cycle,192
sbc_slice,bench_store_bytes_per_cycle_per_slice,32
sbc_slice,bench_store_latency_cycles,6
sbc_slice,cell_area_um2,10091.7
sbc_slice,core_area_um2,27941.4
sbc_slice,die_area_um2,28709
sbc_slice,excepted_endpoints,0
sbc_slice,exceptions,2
sbc_slice,hold_slack_ns,0.004508
sbc_slice,period_ns,1
sbc_slice,power_mw,40.3445
sbc_slice,setup_slack_ns,0.006537
sbc_slice,synth_cells,44293
sbc_slice,timed_endpoints,67430
sbc_slice,wire_length_um,648586
sbc_top,bench_latency_spread_cycles,0
sbc_top,bench_load_bytes_per_cycle,192
sbc_top,bench_load_bytes_per_cycle_per_slice,32
sbc_top,bench_load_latency_cycles,5
sbc_top,bench_partial_stores_per_cycle,0.392
sbc_top,bench_store_bytes_per_cycle,192
sbc_top,bench_store_bytes_per_cycle_per_slice,32
sbc_top,bench_store_latency_cycles,6
sbc_top,cell_area_um2,2332.57
sbc_top,core_area_um2,196167
sbc_top,die_area_um2,196715
sbc_top,excepted_endpoints,196
sbc_top,exceptions,6
sbc_top,hold_slack_ns,0.010158
sbc_top,multicycles,3
sbc_top,period_ns,1
sbc_top,power_mw,254.711
sbc_top,setup_slack_ns,0.022982
sbc_top,synth_cells,2858
sbc_top,timed_endpoints,22414
sbc_top,wire_length_um,684040
