# ECO functional patch of the routed top: new cells and connections from
# the generated patch, the old cones swept, the new cells placed beside
# their pins with every start cell held, the new flops stitched into the
# scan chains, and an incremental route of every net that changed

source flow/top/load_scenes.tcl
source flow/eco/place.tcl
read_def $::env(IN)

set block [ord::get_db_block]
set db [ord::get_db]

# Fillers
# They come out so that the new cells find free sites, and the final stage
# puts each back where nothing new stands.
save_fillers $block $::env(FILLERS)
set handle [open $::env(START_CELLS) w]
foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle

# The router follows every change from here on.
set_routing_layers -signal M2-M7 -clock M4-M5
global_route -start_incremental

# Patch
source $::env(PATCH)
puts "eco patch: [llength $eco_added] cells added, [llength $eco_rewired] pins rewired"

# Sweep
# Gates of the old cones that now drive nothing go, and then their own
# drivers, until every remaining output has a load.
set removed [sweep_dead_logic $block $eco_touched]
puts "eco patch: [llength $removed] cells without loads removed"
foreach entry $removed {
    lappend eco_touched {*}[lindex $entry 2]
}

# Placement
# Each new cell starts at the mean place of the cells on its nets, and the
# legalizer moves only the new cells.
set added_insts {}
foreach name $eco_added {
    lappend added_insts [$block findInst $name]
}
place_all_near_pins $added_insts
place_only $block $added_insts

# Scan chains
source flow/eco/stitch.tcl
set stitched [stitch_new_flops $block $added_insts $::env(TOP_CHAINS) $::env(TILE_CHAINS) $::env(REPORTS)/eco_chains.txt]
lappend eco_touched {*}$stitched

# Touched nets
# Their old wires no longer reach the right pins, so they go and are
# routed again.
set touched {}
foreach inst $added_insts {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
}
lappend touched {*}$eco_touched
set touched [lsort -unique $touched]
set wires 0
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
    lappend kept $name
}
puts "eco patch: [llength $kept] nets to route again, $wires wires removed"
set handle [open $::env(REPORTS)/eco_patch_nets.txt w]
puts $handle [join $kept \n]
close $handle

# Changes for the frozen check
set handle [open $::env(REPORTS)/eco_patch_cells.txt w]
foreach name $eco_added {
    puts $handle "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $removed {
    puts $handle "removed [lindex $entry 0] [lindex $entry 1]"
}
close $handle

# Route
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_def $::env(OUT)
