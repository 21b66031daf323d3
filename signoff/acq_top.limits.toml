# Acquisition engine top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned 35,000 cells of the top's own logic; the bar is twice that.
cells = 70000

[limits]
# The 3% static drop per rail is shared: 2% at the top, 1% in each tile.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.0 }

# Compute clock, 1.44 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6944
uncertainty_ns = [0.008, 0.021]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Sample and configuration bus from the channelizer, which abuts the west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.280]

# Hand-off to tracking, across the die
[[timing.port]]
name = ["hof_data*", "hof_valid"]
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["hof_ready"]
modes = ["func"]
input_ns = [0.0, 0.345]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput: one burst searched, thresholded and handed off within one
# preamble time (4,096 chips at 11.25 Mchip/s is 524,288 cycles).
[[goal]]
figure = "bench_search_cycles"
max = 524288
