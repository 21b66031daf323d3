# Top floorplan: outline, macros, rows and taps

source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Outline from the macro sizes and the synthesized area
source $::env(OUTLINE)
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
# Instances are found by master and taken in name order, which is bank and
# SRAM order for the sample buffer, phase order for the tally and tile order
# for the tiles. Each gets the slot of its index.
proc natural_key {name} {
    join [lmap part [regexp -all -inline {\d+|\D+} $name] {
        expr {[string is digit $part] ? [format %08d [scan $part %d]] : $part}
    }] ""
}

set block [ord::get_db_block]
dict for {master slots} $macro_slots {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [natural_key [$inst getName]] $inst]
        }
    }
    if {[llength $found] != [llength $slots]} {
        error "floorplan: [llength $found] instances of $master for [llength $slots] slots"
    }
    foreach entry [lsort -index 0 $found] slot $slots {
        set inst [lindex $entry 1]
        lassign $slot x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] at $x $y $orient"
    }
}

# Rows
# Rows keep 1.08 um from every macro, and none are left in the rowless boxes.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 1.08 -halo_width_y 1.08
set dbu [$block getDbUnitsPerMicron]
foreach region $rowless_boxes {
    lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbRow_destroy $row
        }
    }
}

# Taps
# At 24 um every cell stays within the 30 um from a tap that the kit allows.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

write_def $::env(OUT)
