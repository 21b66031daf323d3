# Top ECO on the routed layout: repair of what the extracted wires still
# miss, then an incremental route of the nets it touched

source flow/top/load_scenes.tcl
read_def $::env(IN)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# The stage A bus inverters keep their long nets, as global placement left them.
set_dont_touch [get_nets u_broadcast.g_column*.stage_a_*]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst_slack {side} {
    set text [with_output_to_variable [list report_worst_slack -$side -digits 1]]
    return [lindex $text end]
}

proc report_slack {label} {
    puts [format "%s: setup %s ps, hold %s ps (scan_en at 0)" $label [worst_slack max] [worst_slack min]]
    unset_case_analysis [get_ports scan_en]
    puts [format "%s: hold %s ps with scan_en free" $label [worst_slack min]]
    set_case_analysis 0 [get_ports scan_en]
}

# Timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_slack "routed"
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_before.txt

# Repair
# Setup is repaired with scan_en at 0, hold with it free, as in the tree's
# stage. Only new and resized cells move, and only the nets they touch are
# routed again.
set setup [worst_slack max]
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min]
set_case_analysis 0 [get_ports scan_en]
if {$setup < 0 || $hold < 0} {
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -skip_pin_swap
    }
    if {$hold < 0} {
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin 2
        set_case_analysis 0 [get_ports scan_en]
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    report_slack "after the ECO"
} else {
    puts "eco: nothing to repair"
}

report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_after.txt

write_def $::env(OUT)
