# rfd_top_1200: the top level at the 1.2 GHz speed grade, on the layout of rfd_top
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of the 2% per rail

[routing]
top_layer = "M7"               # the top routes on M1 to M7, M8 and M9 carry power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333             # 1.2 GHz, one eighth of the LPDDR5X-9600 data rate
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "fab_*"                 # fabric, north edge
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mc_req_*"              # motion-compensation request, south edge
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mc_rsp_*"              # motion-compensation data, south edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"                 # configuration packets, west edge
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x128 = 6.75  # 6 mW at 1.0667 GHz, scaled to 1.2 GHz

[[goal]]
figure = "bench_samples_per_cycle"   # sustained workload; LANES = 5, so the peak is 4 x 5 = 20
min = 19.4

[[goal]]
figure = "bench_latency_cycles"      # fabric read beat to last output beat, no contention
max = 83

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 447.12 x 223.56 um, 2:1
min = 99950
max = 99960
