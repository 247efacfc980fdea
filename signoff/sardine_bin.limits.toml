# Sardine-BIN top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["det_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Event links, coincidence processors across the die
[[timing.port]]
name = ["ev*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Memory controller port, adjacent
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Other ports in functional mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained binning rate with all links saturated
[[goal]]
figure = "bench_sustained_events_per_cycle"
min = 1.45

# The same bar on every workload run of the bench: each traffic shape that the
# specification names, the lowest of them
[[goal]]
figure = "bench_min_sustained_events_per_cycle"
min = 1.45

# Outline fixed at RTL freeze: four partitions, channels of at most 40 um
# and a top-logic column at 58% utilization less the keep-out
[[goal]]
figure = "die_area_um2"
max = 9400000
