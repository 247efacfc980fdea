# Sardine-BIN partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Replay record to written count, from the partition's read port
[[goal]]
figure = "bench_replay_latency_cycles"
max = 6

# Outline fixed at RTL freeze: the die that 53% utilization over the core
# less the macros gives (1,375.20 x 1,379.70 um at freeze), with room for
# the last changes that a report or a failing test calls for
[[goal]]
figure = "die_area_um2"
max = 1910000
