# Tile ECO on the routed layout: repair of what the extracted wires still
# miss, then an incremental route of the nets it touched

source flow/top/load_scenes.tcl
read_def $::env(IN)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB*_ASAP7_75t_L}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/spares_hold.tcl

# Hold is kept 8 ps clear of zero, as in the clock tree stage, for the
# top's flat timing.
set hold_margin 8

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    lindex $text end
}

proc report_scenes {label} {
    puts [format "%s: setup %s ps, hold %s ps" $label [worst_slack max] [worst_slack min]]
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        puts "$label, $scene:"
        report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 -digits 1
    }
}

# Timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_scenes "routed"
report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_before.txt

# Repair
# Only new and resized cells move, and only the nets they touch are routed
# again.
set setup [worst_slack max]
set hold [worst_slack min]

# Slew and capacitance
# Setup repair at the tree stage once drove a CKINVDCx16 rebuffer (9 fF)
# from synthesis's INVxp33, 340 ps of slew against Liberty's 320, and no
# later stage looked (sign-off's electrical check, run 047).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "routed: $electrical slew and capacitance violations"
if {$setup < 0 || $hold < $hold_margin || $electrical} {
    global_route -start_incremental
    if {$electrical} {
        repair_design
    }
    if {$setup < 0} {
        set_dont_use {HB*_ASAP7_75t_L}
        repair_timing -setup -skip_pin_swap
        unset_dont_use {HB*_ASAP7_75t_L}
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    report_scenes "after the ECO"
} else {
    puts "eco: nothing to repair"
}

# Threshold recovery
# SLVT cells are swapped for LVT where setup keeps 14 ps on the extracted
# wires. Sign-off read 6 ps better than this stage on run 035's tile, but
# flat timing of the hierarchy, on the SPEF that the final stage writes and
# with the despread gates' inputs switching together, reads the correlators'
# half sums up to 11 ps worse. With 10 ps here release 2.0's first tiles
# read -0.6 ps there, with 14 ps +6.4 ps and with 18 ps +12.3 ps, for about
# 0.08 and 0.15 mW more a tile (run 047).
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set recovery_floors {100 60 40 30 20}
set recovery_margin 14
source flow/tile/threshold_recovery.tcl
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {[lindex $limits_after 0] > [lindex $limits_before 0] || [lindex $limits_after 1] > [lindex $limits_before 1]} {
    error "eco: threshold recovery broke slew or capacitance limits ($limits_before before, $limits_after after)"
}
report_scenes "after threshold recovery"
write_def $::env(OUT)

report_checks -path_delay min_max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/eco_after.txt
