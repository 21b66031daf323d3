# Correlator tile
include = "signoff/acq_tile.limits.toml"
design = "designs/acq_tile.json"

[files]
synth = "build/acq_tile/1_synth.v"
def = "build/acq_tile/final.def"
gds = "build/acq_tile/final.gds"

# Port budgets of the plan's tile boundary
# Inputs come from the stage B registers beside the pins
[[timing.port]]
name = ["bc_*", "rst_n", "res_read", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.250]

# Outputs go to the result collector's OR tree
[[timing.port]]
name = ["res_energy*", "res_valid", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/acq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# The bench runs the whole top around the tile, so its SRAMs need models here too
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The tile alone on its own ports. It drives bc_dump, bc_first and bc_last
# in cycles without bc_valid, which the top never does, and requires the
# same results as without them.
[[extra_bench]]
top = "acq_tile_ports_tb"
files = ["tb/acq_tile_ports_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
