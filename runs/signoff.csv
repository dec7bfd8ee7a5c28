name,figure,value
rxa_lane,bench_block_latency_cycles,4
rxa_lane,bench_blocks_per_kcycle,1000
rxa_lane,cell_area_um2,2381.29
rxa_lane,core_area_um2,3695.16
rxa_lane,die_area_um2,3927.27
rxa_lane,excepted_endpoints,3345
rxa_lane,exceptions,15
rxa_lane,hold_slack_ns,0.007688
rxa_lane,max_delays_ns,6.816
rxa_lane,period_ns,0.709
rxa_lane,power_mw,12.4648
rxa_lane,setup_slack_ns,0.022145
rxa_lane,synth_cells,13827
rxa_lane,timed_endpoints,12706
rxa_lane,wire_length_um,71031.2
