# Top detailed route on the global route's guides, then the antenna check

source flow/top/load_scenes.tcl
read_def $::env(IN)
read_guides $::env(GUIDES)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Antennas
# The kit's LEF gives no antenna rules, so the check is expected to find
# nothing. Should a later LEF give some, the violations are repaired and the
# touched nets routed again.
set violations [check_antennas -report_file $::env(REPORTS)/route_antenna.rpt]
puts "antenna violations: $violations"
if {$violations > 0} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    puts "antenna violations after repair: [check_antennas -report_file $::env(REPORTS)/route_antenna.rpt]"
}

# Timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/route_setup.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/route_hold.txt

write_def $::env(OUT)
