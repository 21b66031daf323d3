# Picture of the routed tile: cells, signal wires and the supply straps

source flow/load.tcl
read_def $::env(IN)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/V1" visible false

# The area is given in full, because the offscreen view has no size of its
# own to fit.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(WIDTH) $::env(OUT)
exit
