# Picture of a placed level: macros and standard cells, no wires

source flow/load.tcl
read_def $::env(IN)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true

# The area is given in full, because the offscreen view has no size of its
# own to fit.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(WIDTH) $::env(OUT)
exit
