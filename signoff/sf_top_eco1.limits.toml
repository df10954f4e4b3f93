# sf_top_eco1: the top with the slice fence, under the top's limits
kind = "block"
kit = "asap7"
cells = 22000                      # ceiling: twice the planned 11,000 of the top's own

# Clocks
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

[[timing.clock]]
name = ["w_ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0                   # register ring at 100 MHz
uncertainty_ns = [0.008, 0.033]

# South edge: controller front end
[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
against = "mean"

# North edge: coherent link agent
[[timing.port]]
name = ["n_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.555]
against = "mean"

# West edge: register ring, half its period
[[timing.port]]
name = ["w_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

# Scan shift: every other port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# Test ports in functional mode, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bench figures
[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 10

[[goal]]
figure = "bench_local_requests_per_cycle"
min = 0.99

[[goal]]
figure = "bench_remote_requests_per_cycle"
min = 0.99

# Outline at RTL freeze: two rows of four slices about the spine, 12 um
# channels (die 537.84 x 254.34 um = 136,794 um2)
[[goal]]
figure = "die_area_um2"
max = 138000
