name,figure,value
ludhiana_rxa,bench_block_latency_cycles,4
ludhiana_rxa,bench_blocks_per_kcycle,1000
ludhiana_rxa,cell_area_um2,4085.35
ludhiana_rxa,core_area_um2,73283.7
ludhiana_rxa,die_area_um2,74313.7
ludhiana_rxa,excepted_endpoints,4769
ludhiana_rxa,exceptions,13
ludhiana_rxa,hold_slack_ns,0.001209
ludhiana_rxa,max_delays_ns,8.234
ludhiana_rxa,period_ns,0.709
ludhiana_rxa,power_mw,158.239
ludhiana_rxa,setup_slack_ns,0.007241
ludhiana_rxa,synth_cells,14730
ludhiana_rxa,timed_endpoints,25316
ludhiana_rxa,wire_length_um,399055
rxa_lane,bench_block_latency_cycles,4
rxa_lane,bench_blocks_per_kcycle,1000
rxa_lane,cell_area_um2,2509.26
rxa_lane,core_area_um2,3703.55
rxa_lane,die_area_um2,3937.3
rxa_lane,excepted_endpoints,3364
rxa_lane,exceptions,15
rxa_lane,hold_slack_ns,0.00985
rxa_lane,max_delays_ns,6.816
rxa_lane,period_ns,0.709
rxa_lane,power_mw,4.93719
rxa_lane,setup_slack_ns,0.031735
rxa_lane,synth_cells,14280
rxa_lane,timed_endpoints,12836
rxa_lane,wire_length_um,82023.1
