# Tile port buffers, electrical repair and legal placement

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5
source flow/spares_hold.tcl
estimate_parasitics -placement

# Port buffers
# buffer_ports passes over scan_en, which the mode holds by case analysis,
# so it gets its buffer by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_tree

# Electrical repair
# The case analysis comes off scan_en for this step alone, so that its net
# gets a buffer tree like any other.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement
fix_spare_places

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/detail_setup.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/detail_electrical.txt
report_design_area

# Threshold flavours
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_def $::env(OUT)
