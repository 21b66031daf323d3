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

# Release 1.1's routed top is the start, and only the ECO's own cells change.
[frozen]
start = "build/acq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 on release 1.1's routed top: pins, pin order and outline kept, every start cell, tile and SRAM in place; the exceptions are the change's own cells and the flat-path repair's, by group below. The repair's 14 smaller hold buffers stay in place and count only as cells_resized"
except = [
    # RECORDS: the register, one copy per bank and the search's copy, all
    # new flops on the clock tree
    "u_config.records*", "u_capture.g_snapshot*.kept_records*", "u_search_control.search_records*",
    # Hand-off: the register of hof_ready that holds a dropped record in its
    # slot until tracking has been ready
    "u_handoff.ready_seen*",
    # RECORDS and the hand-off fix: gates of the old next-state cones of
    # detect[1] to detect[3] and of the hand-off's slot, output and skid
    # registers, which lost their loads when the new cones took over
    "_40183_", "_40494_", "_40495_", "_40496_", "_40500_", "_40501_", "_40502_", "_40503_",
    "_40505_", "_40506_", "_40508_", "_40509_", "_40511_", "_40512_", "_40513_", "_40514_",
    "_40516_", "_40517_", "_40521_", "_40523_", "_40524_", "_40526_", "_40527_", "_40529_",
    "_40530_", "_40531_", "_40533_", "_40534_", "_40535_", "_40536_", "_40537_", "_40538_",
    "_40539_", "_40541_", "_40542_", "_40543_", "_40544_", "_41421_", "_41445_", "_41447_",
    "_41489_", "_41491_", "_41533_", "_65149_", "_65150_", "hold1488", "hold1489", "hold1490",
    "rebuffer92", "rebuffer98", "rebuffer5104", "rebuffer5571", "remap90", "remap91", "remap92", "remap9495",
    # Flat-path repair: hold buffers taken out of the chains after the
    # configuration word's enable muxes (run 040)
    "hold27", "hold34", "hold47", "hold69", "hold70", "hold77", "hold132", "hold134",
    "hold137", "hold146", "hold150", "hold157", "hold159", "hold169", "hold170", "hold173",
    "hold177", "hold367", "hold771", "hold772", "hold1246", "hold1251", "hold1256", "hold1261",
    "hold1266", "hold1274", "hold1292", "hold1298", "hold1301", "hold1310", "hold1320", "hold1324",
    "hold1346", "hold1370", "hold1378", "hold1383", "hold1386", "hold1399", "hold1420", "hold1795",
    "hold1801", "hold1829", "hold1832", "hold1877", "hold1879", "hold1890", "hold2155", "hold2164",
    "hold2173", "hold2176", "hold2187", "hold2190", "hold2191", "hold2203", "hold2278", "hold2281",
]

# Targets of the ECO's size, from the sizes of the change and of the repair
# (run 041), not from the layout's result: the change copies 64 gates of its
# new cones and adds 9 flops, each flop input may take two hold buffers and
# each of the 22 register inputs with a new cone one setup buffer; the old
# cones give up at most as many gates as the new ones bring, and the
# flat-path repair at most two buffers and one resize of each of the 64
# word chains; no start cell moves; each cell added or removed touches up
# to three nets.
[[goal]]
figure = "cells_added"
max = 131

[[goal]]
figure = "cells_removed"
max = 192

[[goal]]
figure = "cells_resized"
max = 64

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
