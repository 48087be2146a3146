# Madras-RX chip top: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the top level's own planned size of 20,000 cells (partition excluded)
cells = 40000

[limits]
# Static drop per rail; the partition keeps 1% of the 3% for itself
ir_drop_pct = 2.0

# The chip's signal ports are its bond pads on TopMetal2, which this item
# counts as signal nets, so the rule that signals route on Metal1 to Metal5
# is measured at the top by the project's own check of the routed layout
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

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
name           = "host_clk"
modes          = ["func", "mbist"]
period_ns      = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "host_clk"
modes          = ["shift"]
period_ns      = 160.0
uncertainty_ns = [0.05, 0.25]
optional       = true

[[timing.clock]]
name           = "afe_clk"
modes          = ["func", "mbist"]
period_ns      = 104.167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "spi_sclk"
modes          = ["func", "mbist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# Ports: the board drives every input and loads every output with 10 pF

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# West: front-end samples, against afe_clk at its pin
[[timing.port]]
name     = ["afe_data*", "afe_phase*", "afe_frame"]
modes    = ["func", "mbist"]
input_ns = [5.0, 45.0]

# East: decoded data, against the forwarded host_clk at its pin
[[timing.port]]
name      = ["host_data*", "host_valid", "host_last", "host_phase*", "host_error"]
modes     = ["func", "mbist"]
output_ns = [-2.0, 14.0]

[[timing.port]]
name     = "host_ready"
modes    = ["func", "mbist"]
input_ns = [0.0, 15.0]

# North: SPI, against spi_sclk at its pin
[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["func", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name      = "spi_miso"
modes     = ["func", "mbist"]
output_ns = [0.0, 20.0]

# South: scan, at 40% of the shift period
[[timing.port]]
name      = ["scan_in*", "scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0.0, 40.0]

# Acknowledgment deadline: last sample of a four-codeword frame to its last
# byte out, at every code rate, so the largest figure over the runs
[[goal]]
figure = "bench_max_frame_latency"
max    = 120000

# Outline frozen at RTL freeze: 3,200 um square for 52% flat utilization
[[goal]]
figure = "die_area_um2"
max    = 10240000
