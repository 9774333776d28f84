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
