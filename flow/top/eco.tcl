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

source flow/top/kept_nets.tcl
source flow/spares_hold.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    return [lindex $text end]
}

# Timing on the extracted wires
# The worst slack is taken over both modes and both corners.
extract_parasitics -for_timing -ext_model_file $rules
set setup [worst_slack max]
set hold [worst_slack min]
puts "routed: setup $setup ps, hold $hold ps"
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_before.txt

# Repair
# Only new and resized cells move, and only the nets they touch are routed
# again. Setup keeps 8 ps in hand and hold 5 ps, because sign-off extracts
# the wires afresh and its slack has come out a few picoseconds away from
# ours (hold +2.1 ps here and +0.9 ps in run 017), and because flat timing
# of the hierarchy read +2.7 ps of hold at FF where this stage had kept
# 2 ps (run 047), against release 1.2's +3.6 ps. Hold is mended first,
# since its buffers took 0.2 ps from the worst setup path in run 024.
set setup_margin 8
set hold_margin 5
source flow/top/input_hold.tcl
set input_hold_margin 25
set input_short [llength [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $input_hold_margin]]
puts "routed: $input_short paths from inputs below $input_hold_margin ps of hold"
if {$setup < $setup_margin || $hold < $hold_margin || $input_short} {
    global_route -start_incremental
    if {$hold < $hold_margin} {
        # The configuration word's D nets stay as the tree stage left them
        # (see flow/top/cts.tcl).
        set word_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_config.word*] -filter "lib_pin_name == D"]]
        set_dont_touch $word_nets
        repair_timing -hold -hold_margin $hold_margin
        unset_dont_touch $word_nets
    }
    repair_input_hold $input_hold_margin
    if {[worst_slack max] < $setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    puts "after the ECO: setup [worst_slack max] ps, hold [worst_slack min] ps"
} else {
    puts "eco: nothing to repair"
}

report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_after.txt

write_def $::env(OUT)
