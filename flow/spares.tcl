# Spare cell groups, after global placement and before the scan chains

# A level sets spare_reach_um, the plan's greatest distance from a register
# to its nearest group, before sourcing this script. The core is cut into
# the fewest equal rectangles whose half width and half height add up to
# 90% of that reach, and each rectangle that holds registers gets one group
# at its centre. The other 10% is left for legalization. Where the centre
# falls on a macro, the group goes to the rectangle's register nearest the
# centre.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {2 * 0.9 * $spare_reach_um * $dbu}]
set best {}
for {set columns 1} {$columns <= 100} {incr columns} {
    set room [expr {$span - double([$core dx]) / $columns}]
    if {$room <= 0} continue
    set rows [expr {int(ceil([$core dy] / $room))}]
    if {$best eq {} || $columns * $rows < [lindex $best 0]} {
        set best [list [expr {$columns * $rows}] $columns $rows]
    }
}
lassign $best -> columns rows
set width [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $rows}]

# Group content
# The flop is a scan flop on an ungated leaf of the tree, stitched into a
# chain like any other. The gates take every input from the group's tie cell
# and leave their outputs open.
set spare_cells {
    flop SDFHx1_ASAP7_75t_L
    inv  INVx2_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L
    nor  NOR2x1_ASAP7_75t_L
    aoi  AOI22x1_ASAP7_75t_L
    oai  OAI22x1_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: clk or scan_en has no net"
}

# Keep-outs and regions
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set region_boxes {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Registers by square
set squares [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    set key [list $column $row]
    dict lappend squares $key [list $x $y]
}

# Groups
set report [open $::env(REPORTS)/spares.txt w]
puts $report "# group x_um y_um registers_in_square"
set index 0
foreach key [lsort -dictionary [dict keys $squares]] {
    lassign $key column row
    set x [expr {round([$core xMin] + ($column + 0.5) * $width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height)}]
    set blocked 0
    foreach box $macro_boxes {
        if {[inside $x $y $box]} { set blocked 1 }
    }
    if {$blocked} {
        set best {}
        foreach point [dict get $squares $key] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
        lassign $best -> x y
    }

    set name spare_$index
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {role master_name} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
        foreach pin [$inst getITerms] {
            set term [$pin getMTerm]
            if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
            switch [$term getName] {
                CLK { $pin connect $clock_net }
                SE  { $pin connect $scan_enable }
                SI  { }
                default { $pin connect $low }
            }
        }
        lappend members $inst
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # A group inside a placement region joins that region's group, so the
    # legalizer keeps it where it is.
    foreach entry $region_boxes {
        lassign $entry group x0 y0 x1 y1
        if {[inside $x $y [list $x0 $y0 $x1 $y1]]} {
            foreach inst $members { $group addInst $inst }
            break
        }
    }
    puts $report [format "%s %.3f %.3f %d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [llength [dict get $squares $key]]]
    incr index
}
close $report
puts [format "spares: %d groups of %d cells on %d by %d rectangles of %.2f by %.2f um" $index \
    [expr {[llength $spare_cells] / 2 + 1}] $columns $rows [expr {$width / $dbu}] [expr {$height / $dbu}]]

source [file join [file dirname [info script]] spares_hold.tcl]
