# Global-route congestion of a finished top, from scratch
#
# Routes every net of a routed DEF globally again, with the layers and
# adjustments of the top's global-route stage (flow/top/global_route.tcl),
# and writes the router's congestion report. It measures the finished
# placement's congestion, also after a stage that routed only some nets
# incrementally. Nothing is written but the report.

source flow/load.tcl
read_def $::env(IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The router leaves nets that have wires, so the detailed wires go first,
# in this session only (no database is written). The SRAM stubs are special
# wires and stay.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "detailed wires removed from $cleared nets"

set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# The router writes the congestion report only when something overflows,
# so an empty file stands for none.
file delete -force $::env(REPORT)
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
if {![file exists $::env(REPORT)]} {
    close [open $::env(REPORT) w]
}
