# Picture of the routed top: cells and the signal wires on M2 to M7

source flow/load.tcl
read_def $::env(IN)

# The M8 and M9 mesh would cover everything below it.
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(WIDTH) $::env(OUT)
exit
