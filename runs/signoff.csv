name,figure,value
ludhiana_rxa,bench_block_latency_cycles,4
ludhiana_rxa,bench_blocks_per_kcycle,1000
ludhiana_rxa,cell_area_um2,4045.32
ludhiana_rxa,core_area_um2,73283.7
ludhiana_rxa,die_area_um2,74313.7
ludhiana_rxa,excepted_endpoints,4863
ludhiana_rxa,exceptions,13
ludhiana_rxa,hold_slack_ns,0.004972
ludhiana_rxa,max_delays_ns,8.234
ludhiana_rxa,period_ns,0.709
ludhiana_rxa,power_mw,160.982
ludhiana_rxa,setup_slack_ns,0.01676
ludhiana_rxa,synth_cells,14804
ludhiana_rxa,timed_endpoints,25468
ludhiana_rxa,wire_length_um,410744
ludhiana_rxa_eco,bench_block_latency_cycles,4
ludhiana_rxa_eco,bench_blocks_per_kcycle,1000
ludhiana_rxa_eco,cell_area_um2,4085.35
ludhiana_rxa_eco,core_area_um2,73283.7
ludhiana_rxa_eco,die_area_um2,74313.7
ludhiana_rxa_eco,excepted_endpoints,4771
ludhiana_rxa_eco,exceptions,13
ludhiana_rxa_eco,hold_slack_ns,0.001212
ludhiana_rxa_eco,max_delays_ns,8.234
ludhiana_rxa_eco,period_ns,0.709
ludhiana_rxa_eco,power_mw,158.247
ludhiana_rxa_eco,setup_slack_ns,0.007241
ludhiana_rxa_eco,synth_cells,14730
ludhiana_rxa_eco,timed_endpoints,25320
ludhiana_rxa_eco,wire_length_um,400358
rxa_lane,bench_block_latency_cycles,4
rxa_lane,bench_blocks_per_kcycle,1000
rxa_lane,cell_area_um2,2542.53
rxa_lane,core_area_um2,3703.55
rxa_lane,die_area_um2,3937.3
rxa_lane,excepted_endpoints,3448
rxa_lane,exceptions,15
rxa_lane,hold_slack_ns,0.009158
rxa_lane,max_delays_ns,6.816
rxa_lane,period_ns,0.709
rxa_lane,power_mw,5.16463
rxa_lane,setup_slack_ns,0.031159
rxa_lane,synth_cells,14653
rxa_lane,timed_endpoints,12960
rxa_lane,wire_length_um,80088
rxa_lane_eco,bench_block_latency_cycles,4
rxa_lane_eco,bench_blocks_per_kcycle,1000
rxa_lane_eco,cell_area_um2,2509.26
rxa_lane_eco,core_area_um2,3703.55
rxa_lane_eco,die_area_um2,3937.3
rxa_lane_eco,excepted_endpoints,3364
rxa_lane_eco,exceptions,15
rxa_lane_eco,hold_slack_ns,0.00985
rxa_lane_eco,max_delays_ns,6.816
rxa_lane_eco,period_ns,0.709
rxa_lane_eco,power_mw,4.93735
rxa_lane_eco,setup_slack_ns,0.031688
rxa_lane_eco,synth_cells,14245
rxa_lane_eco,timed_endpoints,12836
rxa_lane_eco,wire_length_um,82088.7
