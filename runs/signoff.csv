name,figure,value
zvc_slice,bench_lanes,16
zvc_slice,bench_lines_per_kcycle,250
zvc_slice,bench_load_latency_cycles,11
zvc_slice,cell_area_um2,10915.4
zvc_slice,core_area_um2,35207.5
zvc_slice,die_area_um2,36026.2
zvc_slice,excepted_endpoints,0
zvc_slice,exceptions,3
zvc_slice,hold_slack_ns,0.010457
zvc_slice,period_ns,0.833
zvc_slice,power_mw,58.6501
zvc_slice,setup_slack_ns,0.033931
zvc_slice,synth_cells,58394
zvc_slice,timed_endpoints,102948
zvc_slice,wire_length_um,606087
