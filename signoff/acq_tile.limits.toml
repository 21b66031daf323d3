# Correlator tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"

# Planned 35,000 cells; the bar is twice that.
cells = 70000

[limits]
# The 3% static drop per rail is shared: 1% in the tile, 2% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Outline frozen with the RTL: 68% starting utilization at about 1:2 gives a
# die of 8,601.7 um2.
[[goal]]
figure = "die_area_um2"
max = 8605
