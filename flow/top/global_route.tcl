# Top global route

source flow/top/load_scenes.tcl
read_def $::env(IN)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}

# Layers
# Signals use M2 to M7 and the clock trunks M4 and M5. The tiles block M1 to
# M5, so every wire over a tile row runs east and west on M6 and turns on M7.
# M2 and M3 lose more of their tracks to the cells' pins than the layers
# above.
set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

global_route -guide_file $::env(GUIDES) -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/groute_setup.txt

write_def $::env(OUT)
