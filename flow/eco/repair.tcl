# ECO repair of the patched and routed top: hold and setup repair on the
# extracted wires, legal places for the new buffers alone, and an
# incremental route of every net that the repair touched

source flow/top/load_scenes.tcl
source flow/eco/place.tcl
read_def $::env(IN)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source flow/top/kept_nets.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    return [lindex $text end]
}

# Cells before the repair, by name and master
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
puts "patched: setup [worst_slack max] ps, hold [worst_slack min] ps"
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_repair_before.txt

global_route -start_incremental

# Repair
# Setup keeps 8 ps in hand and hold 2 ps, as in the release's own ECO
# stage, because sign-off extracts the wires afresh. Hold is mended first.
set setup_margin 8
set hold_margin 2

# Hold into the new flops
# A new flop on another clock leaf than the flop before it in its chain can
# miss hold, and so can one whose data comes straight from a port. Each such
# input gets plain buffers before it until it keeps the margin, where general
# hold repair took dozens of buffers for two scan hops. The margin keeps
# them above the release's worst hold slack.
set hop_margin 8
set hop_buffers 0
set handle [open $::env(REPORTS)/eco_patch_cells.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name master
    if {$kind ne "added" || ![string match SDFH* $master]} continue
    foreach pin_name {SI D} {
        set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin_name"]
        for {set step 0} {$step < 8 && [get_property $pin slack_min] < $hop_margin} {incr step} {
            insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name eco_hold_$hop_buffers -net_name eco_hold_net_$hop_buffers
            incr hop_buffers
        }
        puts "eco repair: [get_full_name $pin] hold [format %.1f [get_property $pin slack_min]] ps after $step buffers"
    }
}
close $handle

# Start cells keep their sizes, so that repair only adds cells.
set_dont_touch [get_cells *]
foreach name [dict keys $start_cells] {
    if {[string match eco_* $name]} { unset_dont_touch [get_cells -quiet $name] }
}
if {[worst_slack min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
if {[worst_slack max] < $setup_margin} {
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}

# The new cones may size their own cells up and buffer their own nets until
# every path through them keeps the release's worst top setup slack of the
# flow's extraction (29 ps, run 040), so that no new path becomes the worst.
set eco_nets {}
foreach inst [get_cells eco_*] {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend eco_nets $net }
    }
}
set_dont_touch [get_nets *]
unset_dont_touch $eco_nets
source flow/top/kept_nets.tcl
repair_timing -setup -skip_pin_swap -setup_margin 29
unset_dont_touch [get_nets *]
source flow/top/kept_nets.tcl
unset_dont_touch [get_cells *]
source flow/top/kept_nets.tcl

# New and resized cells
set new_insts {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        lappend new_insts $inst
    } elseif {[dict get $start_cells $name] ne $master} {
        lappend resized [list $name [dict get $start_cells $name] $master]
        lappend new_insts $inst
    }
}
puts "eco repair: [llength $new_insts] cells added or resized by the repair"
if {[llength $new_insts]} {
    place_only $block $new_insts
}
set handle [open $::env(REPORTS)/eco_repair_cells.txt w]
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts $handle "added $name [[$inst getMaster] getName]"
    }
}
foreach entry $resized {
    puts $handle "resized [join $entry { }]"
}
dict for {name master} $start_cells {
    if {![dict exists $present $name]} { puts $handle "removed $name $master" }
}
close $handle

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
puts "after the route: setup [worst_slack max] ps, hold [worst_slack min] ps"
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_repair_after.txt

write_def $::env(OUT)
