# rfd_decode: the decode partition, placed four times in rfd_top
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
period_ns = 0.9374             # 1.0667 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeram_256x128 = 6.0 # each SRAM taken at 6 mW when active
macro_mw.fakeram7_64x256 = 6.0

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 122.958 x 105.840 um, 52% start utilization
min = 13010
max = 13020
