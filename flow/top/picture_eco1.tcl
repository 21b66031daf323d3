# Picture of the ECO 1 area of the routed top: the cells that the ECO added,
# highlighted among the cells around them. Wires are left out, since at this
# scale they would hide the cells.

source flow/load.tcl
read_def $::env(IN)

gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Cells added by the patch and the repair, from the stages' reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
foreach report $::env(CELL_REPORTS) {
    set handle [open $report]
    foreach line [split [string trim [read $handle]] \n] {
        if {[lindex $line 0] eq "added"} { lappend names [lindex $line 1] }
    }
    close $handle
}
set x_min {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    select -type Inst -name [$inst getName] -highlight 0
    set box [$inst getBBox]
    if {$x_min eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
}
puts "picture: [llength $names] cells highlighted"
set margin [expr {10 * $dbu}]
save_image -area [list [expr {double($x_min - $margin) / $dbu}] [expr {double($y_min - $margin) / $dbu}] \
    [expr {double($x_max + $margin) / $dbu}] [expr {double($y_max + $margin) / $dbu}]] \
    -width $::env(WIDTH) $::env(OUT)
exit
