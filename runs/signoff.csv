name,figure,value
frd_lane,bench_cycles,302472
frd_lane,bench_loop_latency_cycles,26.39
frd_lane,bench_throughput_msps,70.01
frd_lane,cell_area_um2,283268
frd_lane,core_area_um2,902631
frd_lane,die_area_um2,911660
frd_lane,excepted_endpoints,0
frd_lane,exceptions,6
frd_lane,hold_slack_ns,0.077276
frd_lane,period_ns,7.142
frd_lane,power_mw,13.1207
frd_lane,setup_slack_ns,0.04833
frd_lane,synth_cells,18870
frd_lane,timed_endpoints,8961
frd_lane,wire_length_um,1.07519e+06
tamarin_frd,bench_cycles,302472
tamarin_frd,bench_loop_latency_cycles,26.39
tamarin_frd,bench_throughput_msps,70.01
tamarin_frd,cell_area_um2,207725
tamarin_frd,core_area_um2,4.45142e+06
tamarin_frd,die_area_um2,8.02215e+06
tamarin_frd,excepted_endpoints,2374
tamarin_frd,exceptions,47
tamarin_frd,hold_slack_ns,0.051671
tamarin_frd,max_delays_ns,7.142
tamarin_frd,period_ns,7.142
tamarin_frd,power_mw,74.5761
tamarin_frd,setup_slack_ns,0.369932
tamarin_frd,synth_cells,5056
tamarin_frd,timed_endpoints,12187
tamarin_frd,wire_length_um,1.11534e+06
