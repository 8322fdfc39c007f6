# rfd_decode_1200: the decode partition at the 1.2 GHz speed grade, on the layout of rfd_decode
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 0.3              # the partition's share of the 2% per rail

[routing]
top_layer = "M5"               # partitions route on M1 to M5
top_supply_layer = "M5"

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

[power]
macro_mw.fakeram_256x128 = 6.75  # 6 mW at 1.0667 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_64x256 = 6.75  # 6 mW at 1.0667 GHz, scaled to 1.2 GHz

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 122.958 x 105.840 um, 52% start utilization
min = 13010
max = 13020
