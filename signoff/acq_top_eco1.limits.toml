# Acquisition engine top level after ECO 1: the specification's limits, as for the top level.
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

# Throughput: a full search of 2,048 phases by 64 bins, from the burst's
# first read to its last record, within the specification's 196,608 cycles.
[[goal]]
figure = "bench_search_cycles"
max = 196608

# Outline frozen with the RTL: the floorplan's die of 118,625 um2.
[[goal]]
figure = "die_area_um2"
max = 118630
