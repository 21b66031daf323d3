# Tile global placement, then the scan chains by location

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5

# Placement
# Scan flops and taps bring the core from 68% to about 75% full, so the
# target density sits a little above that.
global_placement -timing_driven -routability_driven -density 0.78

# Spare cells
# No register more than 20 um from a group (doc/plan.rst, spare cells)
set spare_reach_um 20
source flow/spares.tcl

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

write_def $::env(OUT)
