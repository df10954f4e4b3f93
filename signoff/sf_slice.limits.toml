# sf_slice: the partition placed eight times in sf_top
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 0.9 GHz
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.7 }

# Outline at RTL freeze: the 1.3:1 rectangle at 53% starting utilization
# (core 120.26 x 92.88 um, die 122.42 x 97.20 um = 11,899 um2)
[[goal]]
figure = "die_area_um2"
min = 11700
max = 12000
