# Top port buffers, electrical repair and legal placement

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7

# Cells kept out of repair
# The weak xp and x1p sizes slew badly on long wires. Scan flops and clock
# gates are placed by the scan swap and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source flow/top/kept_nets.tcl
source flow/spares_hold.tcl

# Port buffers and electrical repair
# scan_en is left free here, so that its net gets a buffer tree like any
# other.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Setup repair with ideal clocks
# scan_en is held at 0 as in functional mode, so that its budget to 8,000
# scan enables does not steer the repair. Repair runs again once the cells
# are legal, because legalizing moves the long control nets of the result
# collector by tens of microns.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
fix_spare_places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/detail_setup.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/detail_electrical.txt
report_design_area

write_def $::env(OUT)
