name,figure,value
zvc_slice,bench_lanes,16
zvc_slice,bench_lines_per_kcycle,250
zvc_slice,bench_load_latency_cycles,11
zvc_slice,cell_area_um2,10979.6
zvc_slice,core_area_um2,35207.5
zvc_slice,die_area_um2,36026.2
zvc_slice,excepted_endpoints,0
zvc_slice,exceptions,3
zvc_slice,hold_slack_ns,0.0014
zvc_slice,period_ns,0.833
zvc_slice,power_mw,61.1128
zvc_slice,setup_slack_ns,0.011142
zvc_slice,synth_cells,58407
zvc_slice,timed_endpoints,102948
zvc_slice,wire_length_um,611349
zvc_slice_shift,bench_lanes,16
zvc_slice_shift,bench_lines_per_kcycle,250
zvc_slice_shift,bench_load_latency_cycles,11
zvc_slice_shift,cell_area_um2,10979.6
zvc_slice_shift,core_area_um2,35207.5
zvc_slice_shift,die_area_um2,36026.2
zvc_slice_shift,excepted_endpoints,0
zvc_slice_shift,exceptions,3
zvc_slice_shift,hold_slack_ns,0.0014
zvc_slice_shift,period_ns,0.833
zvc_slice_shift,power_mw,14.8474
zvc_slice_shift,setup_slack_ns,0.011142
zvc_slice_shift,synth_cells,58407
zvc_slice_shift,timed_endpoints,102948
zvc_slice_shift,wire_length_um,611349
zvc_top,bench_lanes,16
zvc_top,bench_lines_per_kcycle,250
zvc_top,bench_load_latency_cycles,11
zvc_top,cell_area_um2,4343.4
zvc_top,core_area_um2,185668
zvc_top,die_area_um2,187930
zvc_top,excepted_endpoints,4340
zvc_top,exceptions,17
zvc_top,hold_slack_ns,-0.50894
zvc_top,line_rate_pct,100
zvc_top,max_delays_ns,5.583
zvc_top,period_ns,0.833
zvc_top,power_mw,285.066
zvc_top,setup_slack_ns,0.012574
zvc_top,synth_cells,21301
zvc_top,timed_endpoints,51876
zvc_top,wire_length_um,391372
zvc_top_shift,bench_lanes,16
zvc_top_shift,bench_lines_per_kcycle,250
zvc_top_shift,bench_load_latency_cycles,11
zvc_top_shift,cell_area_um2,4343.4
zvc_top_shift,core_area_um2,185668
zvc_top_shift,die_area_um2,187930
zvc_top_shift,excepted_endpoints,4340
zvc_top_shift,exceptions,17
zvc_top_shift,hold_slack_ns,-0.50894
zvc_top_shift,line_rate_pct,100
zvc_top_shift,max_delays_ns,5.583
zvc_top_shift,period_ns,0.833
zvc_top_shift,power_mw,69.1334
zvc_top_shift,setup_slack_ns,0.012574
zvc_top_shift,synth_cells,21301
zvc_top_shift,timed_endpoints,51876
zvc_top_shift,wire_length_um,391372
