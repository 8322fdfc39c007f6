name,figure,value
rfd_decode,bench_latency_cycles,79
rfd_decode,bench_samples_per_cycle,20.01
rfd_decode,cell_area_um2,2789.9
rfd_decode,core_area_um2,13013.9
rfd_decode,die_area_um2,13013.9
rfd_decode,excepted_endpoints,0
rfd_decode,exceptions,2
rfd_decode,hold_slack_ns,0.012708
rfd_decode,period_ns,0.9374
rfd_decode,power_mw,33.1642
rfd_decode,setup_slack_ns,0.014338
rfd_decode,synth_cells,11720
rfd_decode,timed_endpoints,19160
rfd_decode,wire_length_um,198437
rfd_top,bench_latency_cycles,79
rfd_top,bench_samples_per_cycle,20.01
rfd_top,cell_area_um2,9223.6
rfd_top,core_area_um2,44981.2
rfd_top,die_area_um2,99958.1
rfd_top,excepted_endpoints,40
rfd_top,exceptions,4
rfd_top,hold_slack_ns,0.005743
rfd_top,period_ns,0.9374
rfd_top,power_mw,191.027
rfd_top,setup_slack_ns,0.01026
rfd_top,synth_cells,39916
rfd_top,timed_endpoints,56016
rfd_top,wire_length_um,637969
rfd_top_eco,bench_latency_cycles,79
rfd_top_eco,bench_samples_per_cycle,20.01
rfd_top_eco,cell_area_um2,9223.6
rfd_top_eco,core_area_um2,44981.2
rfd_top_eco,die_area_um2,99958.1
rfd_top_eco,excepted_endpoints,40
rfd_top_eco,exceptions,4
rfd_top_eco,hold_slack_ns,0.005253
rfd_top_eco,period_ns,0.9374
rfd_top_eco,power_mw,191.026
rfd_top_eco,setup_slack_ns,0.015604
rfd_top_eco,synth_cells,40935
rfd_top_eco,timed_endpoints,56016
rfd_top_eco,wire_length_um,637849
