# Tile clock tree, then setup and hold repair at the slow and fast corners

source flow/top/load_scenes.tcl
read_def $::env(IN)
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# Cells
# The xp and x1p sizes slew badly on wires of any length, but the HB delay
# cells among them are kept for hold repair, where they take the place of
# several buffers each.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB*_ASAP7_75t_L}

# Clock wires
# The tree runs on M4 and M5, between the M5 supply straps. The platform's
# clock estimate has about 2.6 times their resistance.
set_wire_rc -clock -layers {M4 M5}

# Tree
# LVT buffers only. The skew bound keeps every register, the port registers
# among them, within the sign-off window of 30 ps around the mean arrival.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20 -max_slew 55
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reports of the tree
report_cts -out_file $::env(REPORTS)/cts.txt
report_clock_skew -digits 1 > $::env(REPORTS)/cts_skew.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/cts_skew.txt
foreach corner {ss ff} {
    puts "clock latency at $corner:"
    report_clock_latency -scenes func_$corner -include_internal_latency -digits 1
}

# Timing repair
# Hold gets 8 ps of margin at every scene, because the tile's hold paths
# read 4 to 6 ps worse in the top's flat timing than in the tile alone.
repair_timing -setup
repair_timing -hold -hold_margin 8
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts "worst paths in $scene:"
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 -digits 1
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/cts_setup.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/cts_electrical.txt
report_design_area

write_def $::env(OUT)
