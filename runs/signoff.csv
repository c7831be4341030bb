name,figure,value
obb_slice,bench_quotes_per_cycle,2
obb_slice,bench_tob_latency_cycles,14
obb_slice,cell_area_um2,7432.62
obb_slice,core_area_um2,61837.9
obb_slice,die_area_um2,61837.9
obb_slice,excepted_endpoints,16
obb_slice,exceptions,4
obb_slice,hold_slack_ns,0.011085
obb_slice,period_ns,0.8
obb_slice,power_mw,215.507
obb_slice,setup_slack_ns,0.021121
obb_slice,synth_cells,34193
obb_slice,timed_endpoints,42850
obb_slice,wire_length_um,760552
obb_top,bench_quotes_per_cycle,2
obb_top,bench_tob_latency_cycles,14
obb_top,cell_area_um2,15660.6
obb_top,core_area_um2,319127
obb_top,die_area_um2,319127
obb_top,excepted_endpoints,5430
obb_top,exceptions,11
obb_top,hold_slack_ns,0.005677
obb_top,max_delays_ns,0.8
obb_top,period_ns,0.8
obb_top,power_mw,918.5
obb_top,setup_slack_ns,0.01134
obb_top,synth_cells,58302
obb_top,timed_endpoints,101251
obb_top,wire_length_um,1.27534e+06
