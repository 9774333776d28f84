name,figure,value
frd_lane,bench_cycles,302474
frd_lane,bench_loop_latency_cycles,28.39
frd_lane,bench_throughput_msps,70.01
frd_lane,cell_area_um2,294784
frd_lane,core_area_um2,902631
frd_lane,die_area_um2,911660
frd_lane,excepted_endpoints,0
frd_lane,exceptions,6
frd_lane,hold_slack_ns,0.075761
frd_lane,period_ns,7.142
frd_lane,power_mw,8.79941
frd_lane,setup_slack_ns,0.050921
frd_lane,synth_cells,18731
frd_lane,timed_endpoints,9120
frd_lane,wire_length_um,1.11111e+06
tamarin_frd,bench_cycles,302474
tamarin_frd,bench_loop_latency_cycles,28.39
tamarin_frd,bench_throughput_msps,70.01
tamarin_frd,cell_area_um2,196607
tamarin_frd,core_area_um2,4.45142e+06
tamarin_frd,die_area_um2,8.02215e+06
tamarin_frd,excepted_endpoints,2464
tamarin_frd,exceptions,47
tamarin_frd,hold_slack_ns,0.117152
tamarin_frd,max_delays_ns,7.142
tamarin_frd,period_ns,7.142
tamarin_frd,power_mw,54.6961
tamarin_frd,setup_slack_ns,0.577127
tamarin_frd,synth_cells,5134
tamarin_frd,timed_endpoints,12426
tamarin_frd,wire_length_um,916299
