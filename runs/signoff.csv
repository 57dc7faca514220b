name,figure,value
mip_lane,bench_candidate_latency,116
mip_lane,bench_cu8x8_cycles,256
mip_lane,bench_cycles_per_candidate_k1,24
mip_lane,bench_cycles_per_candidate_k2,17
mip_lane,bench_cycles_per_candidate_k4,16
mip_lane,bench_largest_cost,4.9664e+06
mip_lane,cell_area_um2,23315.7
mip_lane,core_area_um2,50483.4
mip_lane,die_area_um2,51486.1
mip_lane,excepted_endpoints,336
mip_lane,exceptions,9
mip_lane,hold_slack_ns,-0.000853
mip_lane,max_delays_ns,14.943
mip_lane,period_ns,0.943
mip_lane,power_mw,40.9426
mip_lane,setup_slack_ns,0.010106
mip_lane,synth_cells,161880
mip_lane,timed_endpoints,74856
mip_lane,wire_length_um,1.19128e+06
