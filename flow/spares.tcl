# Spare cell groups, after global placement and before the scan chains

# A level sets spare_reach_um, the plan's greatest distance from a register
# to its nearest group, before sourcing this script. The core is cut into
# the fewest equal rectangles whose half width and half height add up to
# 90% of that reach, and each rectangle that holds registers gets one group
# at its centre. The other 10% is left for legalization. A level whose
# registers gather on the core's middle line sets spare_odd_rows, so that no
# row edge runs along that line and splits them between two groups.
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
    if {[info exists spare_odd_rows] && $rows % 2 == 0} { incr rows }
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
    flop  SDFHx1_ASAP7_75t_L
    inv_a INVx2_ASAP7_75t_L
    inv_b INVx2_ASAP7_75t_L
    nand  NAND2x1_ASAP7_75t_L
    nor   NOR2x1_ASAP7_75t_L
    aoi   AOI22x1_ASAP7_75t_L
    oai   OAI22x1_ASAP7_75t_L
    buf2  BUFx2_ASAP7_75t_L
    buf4  BUFx4_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: clk or scan_en has no net"
}

# Macros, placement blockages and regions
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Registers by rectangle
set rectangles [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    set key [list $column $row]
    dict lappend rectangles $key [list $x $y]
}

# Places
# A rectangle whose centre is free takes its group there. Where the centre
# falls on a macro, the group goes to the rectangle's register nearest the
# median of its registers, so that a band of registers beside a macro, such
# as the spine's, gets it in its middle.
proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
set places [dict create]
dict for {key points} $rectangles {
    lassign $key column row
    set x [expr {round([$core xMin] + ($column + 0.5) * $width)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $height)}]
    set blocked 0
    foreach box $macro_boxes {
        if {[inside $x $y $box]} { set blocked 1 }
    }
    if {$blocked} {
        set mx [median [lmap point $points {lindex $point 0}]]
        set my [median [lmap point $points {lindex $point 1}]]
        set best {}
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $mx) + abs($py - $my)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
        lassign $best -> x y
    }
    dict set places $key [list $x $y]
}

# Groups that are needed
# The rectangles with the most registers come first. A rectangle whose every
# register already lies within 90% of the reach of a group taken before gets
# none, which saves the second group that a band across a rectangle edge
# would take.
set near [expr {$span / 2}]
set taken {}
set by_count [lmap key [lsort -dictionary [dict keys $rectangles]] {list [llength [dict get $rectangles $key]] $key}]
foreach entry [lsort -integer -decreasing -index 0 $by_count] {
    set key [lindex $entry 1]
    set covered 1
    foreach point [dict get $rectangles $key] {
        lassign $point px py
        set reached 0
        foreach other $taken {
            lassign [dict get $places $other] gx gy
            if {abs($px - $gx) + abs($py - $gy) <= $near} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            set covered 0
            break
        }
    }
    if {!$covered} { lappend taken $key }
}

# Groups
set report [open $::env(REPORTS)/spares.txt w]
puts $report "# group x_um y_um registers_in_rectangle"
set index 0
foreach key [lsort -dictionary $taken] {
    lassign [dict get $places $key] x y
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
        [llength [dict get $rectangles $key]]]
    incr index
}
close $report
puts [format "spares: %d groups of %d cells on %d by %d rectangles of %.2f by %.2f um" $index \
    [expr {[llength $spare_cells] / 2 + 1}] $columns $rows [expr {$width / $dbu}] [expr {$height / $dbu}]]

source [file join [file dirname [info script]] spares_hold.tcl]
