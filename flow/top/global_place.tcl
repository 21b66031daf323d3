# Top global placement, with the broadcast stages held near their tiles

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7

# Cells kept out of repair
# The weak xp and x1p sizes slew badly on long wires. Scan flops and clock
# gates are placed by the scan swap and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Scan enable
# The flow times scan_en free, so that shift paths are timed and later get
# their hold repair. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles and spine from the placed macros
# Tile T is u_tile_T. The spine is the gap between the two rows.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acq_tile" && [regexp {(\d+)$} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}
if {[dict size $tiles] != 8} {
    error "global place: [dict size $tiles] tiles"
}
set south_top [[[dict get $tiles 1] getBBox] yMax]
set north_bottom [[[dict get $tiles 0] getBBox] yMin]
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set spine_west [[[dict get $tiles 0] getBBox] xMin]

# Broadcast registers
# Stage A of column k is u_broadcast.g_column[k].stage_a_*, and stage B of
# tile T is u_broadcast.g_tile[T].stage_b_*.
set stage_a {}
set stage_b {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_broadcast[./]g_tile\\?\[(\d+)\\?\][./]stage_b_} $name -> tile]} {
        dict lappend stage_b $tile $inst
    } elseif {[regexp {u_broadcast[./]g_column\\?\[(\d+)\\?\][./]stage_a_} $name -> column]} {
        dict lappend stage_a $column $inst
    }
}
if {[dict size $stage_a] != 4 || [dict size $stage_b] != 8} {
    error "global place: broadcast registers not found by name"
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc hold_in_region {block name box insts} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Stage B of a tile takes a band of the spine along the tile's pin edge,
# across the tile's width and as deep as half density needs. The placer keeps
# other cells out of a region, so the rest of the spine stays open for the
# result path and for repair buffers.
set halo [expr {round(1.08 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

dict for {tile insts} $stage_b {
    set box [[dict get $tiles $tile] getBBox]
    set west [$box xMin]
    set width [expr {[$box xMax] - $west}]
    set depth [expr {$halo + $row_height * int(ceil(2 * [cell_area $insts] / $width / $row_height))}]
    if {$tile % 2 == 0} {
        set region [list $west [expr {$north_bottom - $depth}] [$box xMax] $north_bottom]
    } else {
        set region [list $west $south_top [$box xMax] [expr {$south_top + $depth}]]
    }
    if {$depth > ($north_bottom - $south_top) / 2} {
        error "global place: stage B of tile $tile needs more than half the spine"
    }
    hold_in_region $block broadcast_stage_b_$tile $region $insts
    puts [format "stage B of tile %d: %d registers, %.2f um of the spine" $tile [llength $insts] \
        [expr {double($depth) / $dbu}]]
}

# Stage A sits in the feeder strip west of the tiles, one box per tile
# column, each 15 um wide and as tall as 40% density needs. At half density
# the repair's sizing filled a box to the last site. Every box stands level
# with a tile row (columns 1 and 3 at 0.35 and 0.7 of the tile height above
# the spine, columns 2 and 0 at 0.35 and 0.7 below it), so that its buses
# leave stage A over a tile row, run east on M6 there, where the tiles leave
# every track free, and drop on M7 into the spine at their own column. In
# one stacked region they all took the mouth of the spine, which overflowed.
# Column 0's box stood on the spine until release 2.0, and its 160 buses and
# the results on their way west then filled the mouth: global routing ended
# a track or two over there, more so with the spare cells (runs 036, 043
# and 047).
set tile_height [expr {[[[dict get $tiles 0] getBBox] yMax] - $north_bottom}]
set offsets {0 -0.7 1 0.35 2 -0.35 3 0.7}
set driver_master [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
set driver_area [expr {double([$driver_master getWidth]) * [$driver_master getHeight]}]
dict for {column insts} $stage_a {
    # The box is sized with the INVx8 bus drivers that join it below.
    set area [expr {[cell_area $insts] + [llength $insts] * $driver_area}]
    set width [expr {round(15.0 * $dbu)}]
    set height [expr {round(2.5 * $area / $width)}]
    set middle [expr {$spine_middle + round([dict get $offsets $column] * $tile_height)}]
    set bottom [expr {$middle - $height / 2}]
    set top [expr {$bottom + $height}]
    set box [list [expr {$spine_west - $width}] $bottom $spine_west $top]
    hold_in_region $block broadcast_stage_a_$column $box $insts
    dict set stage_a_boxes $column $box
    puts [format "stage A of column %d: %d registers from y %.1f to %.1f um" $column [llength $insts] \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Broadcast drivers
# Each stage A register drives its column's stage B registers through one
# inverter (SDFH has only QN), over up to 250 um of M6 with no cell rows
# under it. That inverter is held in the stage A box, made strong, and its
# net to stage B is kept as it is (later stages keep it too). Otherwise the
# repair puts buffers on these nets into the spine, the only rows on the
# way, and pulls the buses into the spine's mouth, which overflowed.
set db [ord::get_db]
set drive_master [$db findMaster INVx8_ASAP7_75t_L]
set drivers {}
dict for {column insts} $stage_a {
    set group [$block findGroup broadcast_stage_a_$column]
    lassign [dict get $stage_a_boxes $column] x0 y0 x1 y1
    foreach inst $insts {
        set loads [lsearch -all -inline -not -exact [[[$inst findITerm QN] getNet] getITerms] [$inst findITerm QN]]
        set driver [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match INV* [[$driver getMaster] getName]]} {
            error "global place: [$inst getName] does not drive stage B through one inverter"
        }
        $driver swapMaster $drive_master
        $driver setLocation [expr {$x1 - [$drive_master getWidth]}] [expr {($y0 + $y1) / 2}]
        $driver setPlacementStatus PLACED
        $group addInst $driver
        lappend drivers [[$driver findITerm Y] getNet]
    }
}
foreach net $drivers {
    $net setDoNotTouch 1
}
puts "stage A: [llength $drivers] bus drivers"

# Column 3 repeaters
# Column 3's buses run about 350 um from their drivers, and without a
# repeater they reached 571 ps of slew at stage B against the limit of 320
# (run 017). Each gets a buffer in the rows that the floorplan leaves in the
# north channel between tile columns 1 and 2, half way along, and the net
# beyond it is kept from repair like the bus itself.
set channel_west [[[dict get $tiles 2] getBBox] xMax]
set channel_east [[[dict get $tiles 4] getBBox] xMin]
set window {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east && [$box yMin] >= $north_bottom} {
        if {$window eq {}} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x0 y0 x1 y1
            set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
if {$window eq {}} {
    error "global place: no repeater rows between tile columns 1 and 2"
}
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set region [odb::dbRegion_create $block column_3_repeaters]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$window
set group [odb::dbGroup_create $region column_3_repeaters]
lassign $window x0 y0 x1 y1
set repeaters 0
foreach net $drivers {
    if {![regexp {g_column\\?\[3\\?\]} [$net getName]]} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    set repeater [odb::dbInst_create $block $repeater_master "[$net getName]_repeater"]
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    $group addInst $repeater
    set far [odb::dbNet_create $block "[$net getName]_far"]
    $net setDoNotTouch 0
    foreach pin $loads {
        $pin disconnect
        $pin connect $far
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    $net setDoNotTouch 1
    $far setDoNotTouch 1
    incr repeaters
}
puts [format "column 3: %d repeaters in the window from y %.1f to %.1f um" $repeaters \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]

# Placement
global_placement -timing_driven -routability_driven -density 0.65

# Spare cells
# No register more than 20 um from a group (doc/plan.rst, spare cells). The
# spine lies on the core's middle line.
set spare_reach_um 20
set spare_odd_rows 1
source flow/spares.tcl

# Scan chains
source flow/top/scan_stitch.tcl

write_def $::env(OUT)
