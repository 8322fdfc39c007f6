name,figure,value
rfd_decode,bench_latency_cycles,79
rfd_decode,bench_samples_per_cycle,20.01
rfd_decode,cell_area_um2,2649.39
rfd_decode,core_area_um2,13013.9
rfd_decode,die_area_um2,13013.9
rfd_decode,excepted_endpoints,0
rfd_decode,exceptions,2
rfd_decode,hold_slack_ns,0.013283
rfd_decode,period_ns,0.9374
rfd_decode,power_mw,32.5189
rfd_decode,setup_slack_ns,0.043081
rfd_decode,synth_cells,11732
rfd_decode,timed_endpoints,18848
rfd_decode,wire_length_um,180596
rfd_top,bench_latency_cycles,79
rfd_top,bench_samples_per_cycle,20.01
rfd_top,cell_area_um2,9003.11
rfd_top,core_area_um2,44981.2
rfd_top,die_area_um2,99958.1
rfd_top,excepted_endpoints,40
rfd_top,exceptions,4
rfd_top,hold_slack_ns,0.004562
rfd_top,period_ns,0.9374
rfd_top,power_mw,186.883
rfd_top,setup_slack_ns,0.035166
rfd_top,synth_cells,40126
rfd_top,timed_endpoints,55278
rfd_top,wire_length_um,653781
