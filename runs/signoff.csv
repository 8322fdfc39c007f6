name,figure,value
rfd_decode,bench_latency_cycles,79
rfd_decode,bench_samples_per_cycle,20.01
rfd_decode,cell_area_um2,2622.77
rfd_decode,core_area_um2,13013.9
rfd_decode,die_area_um2,13013.9
rfd_decode,excepted_endpoints,0
rfd_decode,exceptions,2
rfd_decode,hold_slack_ns,0.012623
rfd_decode,period_ns,0.9374
rfd_decode,power_mw,32.1783
rfd_decode,setup_slack_ns,0.068182
rfd_decode,synth_cells,11760
rfd_decode,timed_endpoints,18848
rfd_decode,wire_length_um,166873
rfd_decode_1200,bench_latency_cycles,79
rfd_decode_1200,bench_samples_per_cycle,20.01
rfd_decode_1200,cell_area_um2,2622.77
rfd_decode_1200,core_area_um2,13013.9
rfd_decode_1200,die_area_um2,13013.9
rfd_decode_1200,excepted_endpoints,0
rfd_decode_1200,exceptions,2
rfd_decode_1200,hold_slack_ns,0.012623
rfd_decode_1200,period_ns,0.8333
rfd_decode_1200,power_mw,36.144
rfd_decode_1200,setup_slack_ns,0.025992
rfd_decode_1200,synth_cells,11760
rfd_decode_1200,timed_endpoints,18848
rfd_decode_1200,wire_length_um,166873
rfd_top,bench_latency_cycles,79
rfd_top,bench_samples_per_cycle,20.01
rfd_top,cell_area_um2,9033.72
rfd_top,core_area_um2,44981.2
rfd_top,die_area_um2,99958.1
rfd_top,excepted_endpoints,40
rfd_top,exceptions,4
rfd_top,hold_slack_ns,0.004341
rfd_top,period_ns,0.9374
rfd_top,power_mw,185.518
rfd_top,setup_slack_ns,0.109595
rfd_top,synth_cells,39973
rfd_top,timed_endpoints,55294
rfd_top,wire_length_um,650828
rfd_top_1200,bench_latency_cycles,79
rfd_top_1200,bench_samples_per_cycle,20.01
rfd_top_1200,cell_area_um2,9033.72
rfd_top_1200,core_area_um2,44981.2
rfd_top_1200,die_area_um2,99958.1
rfd_top_1200,excepted_endpoints,40
rfd_top_1200,exceptions,4
rfd_top_1200,hold_slack_ns,0.004341
rfd_top_1200,period_ns,0.8333
rfd_top_1200,power_mw,208.386
rfd_top_1200,setup_slack_ns,0.005495
rfd_top_1200,synth_cells,39973
rfd_top_1200,timed_endpoints,55294
rfd_top_1200,wire_length_um,650828
