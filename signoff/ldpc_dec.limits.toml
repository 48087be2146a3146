# LDPC decoder partition: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the partition's planned size of 12,000 cells
cells = 24000

[limits]
# Static drop per rail inside the partition; the top keeps 2% of the 3%
ir_drop_pct = 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# Throughput

# One rate-1/2 iteration, scaled to 8 lanes
[[goal]]
figure = "iteration_cycles_at_8_lanes"
value  = "bench_iteration_cycles * bench_lanes / 8.0"
max    = 1100

# Layered loop: an edge's write-back at most 9 cycles beyond the row degree
[[goal]]
figure = "bench_loop_excess"
max    = 9

# Outline frozen at RTL freeze: 1,100 by 2,040 um
[[goal]]
figure = "die_area_um2"
max    = 2244000
