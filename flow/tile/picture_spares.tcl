# Picture of the tile's cells with its spare cell groups highlighted

source flow/load.tcl
read_def $::env(IN)

# Cells only, with no wires over them
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
select -type Inst -name "spare_*" -highlight 0

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(WIDTH) $::env(OUT)
exit
