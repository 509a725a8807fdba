name,figure,value
sbc8_slice,bench_latency_spread_cycles,0
sbc8_slice,bench_load_bytes_per_cycle,256
sbc8_slice,bench_load_bytes_per_cycle_per_slice,32
sbc8_slice,bench_load_latency_cycles,5
sbc8_slice,bench_partial_stores_per_cycle,0.393
sbc8_slice,bench_store_bytes_per_cycle,256
sbc8_slice,bench_store_bytes_per_cycle_per_slice,32
sbc8_slice,bench_store_latency_cycles,6
sbc8_slice,cell_area_um2,10084.5
sbc8_slice,core_area_um2,27938.5
sbc8_slice,die_area_um2,28680
sbc8_slice,excepted_endpoints,0
sbc8_slice,exceptions,2
sbc8_slice,hold_slack_ns,0.001428
sbc8_slice,period_ns,1
sbc8_slice,power_mw,40.1763
sbc8_slice,setup_slack_ns,0.00796
sbc8_slice,synth_cells,43557
sbc8_slice,timed_endpoints,66944
sbc8_slice,wire_length_um,645003
sbc8_top,bench_latency_spread_cycles,0
sbc8_top,bench_load_bytes_per_cycle,256
sbc8_top,bench_load_bytes_per_cycle_per_slice,32
sbc8_top,bench_load_latency_cycles,5
sbc8_top,bench_partial_stores_per_cycle,0.393
sbc8_top,bench_store_bytes_per_cycle,256
sbc8_top,bench_store_bytes_per_cycle_per_slice,32
sbc8_top,bench_store_latency_cycles,6
sbc8_top,cell_area_um2,2922.53
sbc8_top,core_area_um2,257475
sbc8_top,die_area_um2,258108
sbc8_top,excepted_endpoints,260
sbc8_top,exceptions,6
sbc8_top,hold_slack_ns,0.007232
sbc8_top,multicycles,3
sbc8_top,period_ns,1
sbc8_top,power_mw,338.21
sbc8_top,setup_slack_ns,0.054526
sbc8_top,synth_cells,3094
sbc8_top,timed_endpoints,28048
sbc8_top,wire_length_um,995058
sbc_slice,bench_latency_spread_cycles,0
sbc_slice,bench_load_bytes_per_cycle,192
sbc_slice,bench_load_bytes_per_cycle_per_slice,32
sbc_slice,bench_load_latency_cycles,5
sbc_slice,bench_partial_stores_per_cycle,0.392
sbc_slice,bench_store_bytes_per_cycle,192
sbc_slice,bench_store_bytes_per_cycle_per_slice,32
sbc_slice,bench_store_latency_cycles,6
sbc_slice,cell_area_um2,10066.5
sbc_slice,core_area_um2,27941.4
sbc_slice,die_area_um2,28709
sbc_slice,excepted_endpoints,0
sbc_slice,exceptions,2
sbc_slice,hold_slack_ns,0.001965
sbc_slice,period_ns,1
sbc_slice,power_mw,40.115
sbc_slice,setup_slack_ns,0.012167
sbc_slice,synth_cells,43557
sbc_slice,timed_endpoints,66944
sbc_slice,wire_length_um,637272
sbc_top,bench_latency_spread_cycles,0
sbc_top,bench_load_bytes_per_cycle,192
sbc_top,bench_load_bytes_per_cycle_per_slice,32
sbc_top,bench_load_latency_cycles,5
sbc_top,bench_partial_stores_per_cycle,0.392
sbc_top,bench_store_bytes_per_cycle,192
sbc_top,bench_store_bytes_per_cycle_per_slice,32
sbc_top,bench_store_latency_cycles,6
sbc_top,cell_area_um2,2289.88
sbc_top,core_area_um2,196167
sbc_top,die_area_um2,196715
sbc_top,excepted_endpoints,196
sbc_top,exceptions,6
sbc_top,hold_slack_ns,0.010019
sbc_top,multicycles,3
sbc_top,period_ns,1
sbc_top,power_mw,253.245
sbc_top,setup_slack_ns,0.0592
sbc_top,synth_cells,2875
sbc_top,timed_endpoints,22360
sbc_top,wire_length_um,686939
