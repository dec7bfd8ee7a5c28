name,figure,value
ludhiana_rxa,bench_block_latency_cycles,4
ludhiana_rxa,bench_blocks_per_kcycle,1000
ludhiana_rxa,cell_area_um2,3982.32
ludhiana_rxa,core_area_um2,73283.7
ludhiana_rxa,die_area_um2,74313.7
ludhiana_rxa,excepted_endpoints,4525
ludhiana_rxa,exceptions,13
ludhiana_rxa,hold_slack_ns,0.001951
ludhiana_rxa,max_delays_ns,8.234
ludhiana_rxa,period_ns,0.709
ludhiana_rxa,power_mw,218.024
ludhiana_rxa,setup_slack_ns,0.005677
ludhiana_rxa,synth_cells,13931
ludhiana_rxa,timed_endpoints,24468
ludhiana_rxa,wire_length_um,387339
ludhiana_rxa_eco,bench_block_latency_cycles,4
ludhiana_rxa_eco,bench_blocks_per_kcycle,1000
ludhiana_rxa_eco,cell_area_um2,4141.83
ludhiana_rxa_eco,core_area_um2,73283.7
ludhiana_rxa_eco,die_area_um2,74313.7
ludhiana_rxa_eco,excepted_endpoints,4769
ludhiana_rxa_eco,exceptions,13
ludhiana_rxa_eco,hold_slack_ns,0.003302
ludhiana_rxa_eco,max_delays_ns,8.234
ludhiana_rxa_eco,period_ns,0.709
ludhiana_rxa_eco,power_mw,218.573
ludhiana_rxa_eco,setup_slack_ns,0.016183
ludhiana_rxa_eco,synth_cells,14709
ludhiana_rxa_eco,timed_endpoints,25220
ludhiana_rxa_eco,wire_length_um,405848
rxa_lane,bench_block_latency_cycles,4
rxa_lane,bench_blocks_per_kcycle,1000
rxa_lane,cell_area_um2,2415.56
rxa_lane,core_area_um2,3703.55
rxa_lane,die_area_um2,3937.3
rxa_lane,excepted_endpoints,3345
rxa_lane,exceptions,15
rxa_lane,hold_slack_ns,0.008904
rxa_lane,max_delays_ns,6.816
rxa_lane,period_ns,0.709
rxa_lane,power_mw,12.598
rxa_lane,setup_slack_ns,0.021187
rxa_lane,synth_cells,13827
rxa_lane,timed_endpoints,12706
rxa_lane,wire_length_um,73427.8
