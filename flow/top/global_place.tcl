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
    } elseif {[regexp {u_broadcast[./]g_column\\?\[(\d+)\\?\][./]stage_a_} $name]} {
        lappend stage_a $inst
    }
}
if {[llength $stage_a] == 0 || [dict size $stage_b] != 8} {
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
    set width [expr {[$box xMax] - [$box xMin]}]
    set depth [expr {$halo + $row_height * int(ceil(2 * [cell_area $insts] / $width / $row_height))}]
    if {$tile % 2 == 0} {
        set region [list [$box xMin] [expr {$north_bottom - $depth}] [$box xMax] $north_bottom]
    } else {
        set region [list [$box xMin] $south_top [$box xMax] [expr {$south_top + $depth}]]
    }
    if {$depth > ($north_bottom - $south_top) / 2} {
        error "global place: stage B of tile $tile needs more than half the spine"
    }
    hold_in_region $block broadcast_stage_b_$tile $region $insts
    puts [format "stage B of tile %d: %d registers, %.2f um of the spine" $tile [llength $insts] \
        [expr {double($depth) / $dbu}]]
}

# Stage A sits in the feeder strip at the west end of the spine, 15 um wide
# and as tall as half density needs.
set width [expr {round(15.0 * $dbu)}]
set height [expr {round(2 * [cell_area $stage_a] / $width)}]
set region [list [expr {$spine_west - $width}] [expr {$spine_middle - $height / 2}] \
    $spine_west [expr {$spine_middle + $height / 2}]]
hold_in_region $block broadcast_stage_a $region $stage_a
puts [format "stage A: %d registers in %.1f x %.1f um" [llength $stage_a] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Placement
global_placement -timing_driven -routability_driven -density 0.65

write_def $::env(OUT)
