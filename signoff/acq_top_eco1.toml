# Acquisition engine top level after ECO 1 (RECORDS in the THRESHOLD
# register, and the flat-path repair), on release 1.1's routed top
include = ["signoff/acq_top_eco1.limits.toml", "build/acq_top/reports/power_sources.toml"]
design = "designs/acq_top_eco1.json"

[files]
synth = "build/acq_top_eco1/1_synth.v"
def = "build/acq_top_eco1/final.def"
gds = "build/acq_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement; the layout feeds each tile's scan inputs from the top's own chain segment, not from the scan_in ports as the RTL does, and the tile reads them only with scan_en high"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The hardened tile, from its own build, unchanged by the ECO
[[macro]]
name = "acq_tile"
lef = "build/acq_tile/views/acq_tile.lef"
gds = "build/acq_tile/final.gds"
lib = { slow = "build/acq_tile/views/acq_tile_ss.lib", fast = "build/acq_tile/views/acq_tile_ff.lib", typical = "build/acq_tile/views/acq_tile_tt.lib" }

# The reset pin is asynchronous and meets only acq_synchronizer's first stage
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two stages inside"
