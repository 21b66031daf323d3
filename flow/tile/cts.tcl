# Tile clock tree on its own trunk, then setup and hold repair at both corners

source flow/top/load_scenes.tcl
read_def $::env(IN)
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# Cells
# The xp and x1p sizes slew badly on wires of any length, but the HB delay
# cells among them are kept for hold repair, where they take the place of
# several buffers each.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use {HB*_ASAP7_75t_L}

# Clock wires
# The tree runs on M4 and M5, between the M5 supply straps. The platform's
# clock estimate has about 2.6 times their resistance.
set_wire_rc -clock -layers {M4 M5}

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
source flow/spares_hold.tcl

# Clock gates beside their registers
# Placement leaves the 24 gates in one heap beside their enable logic, up to
# 90 um from the registers they clock, so every gated register paid for the
# way out and back. Each gate moves to the middle of its registers, and its
# size follows their number. Repair buffers the longer enable wires.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set registers 0
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr registers
    }
    $inst setLocation [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]
    replace_cell [$inst getName] [expr {$registers > 200 ? "ICGx8DC_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]
    lappend gates $inst
}

# Root at the clk pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set trunk_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}]
place_inst -name clock_root -cell BUFx24_ASAP7_75t_L -location [list $trunk_x [expr {double([$core yMin]) / $micron}]]
set root [$block findInst clock_root]
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk

# Taps along the trunk
# The trunk runs up the middle of the tile, its long axis, with a tap in
# each of six bands about 21 um tall. Each tap clocks the free registers and
# the gates of its band. The far taps see about 35 ps more of the trunk's
# wire, which the bands near the pin spend on the deepest gated trees (the
# noncoherent sum and result gates of 960 registers each). A tap's net is
# named apart from its buffer, because a Verilog reader refuses a wire and a
# cell of one name.
set bands 6
set band_height [expr {double([$core dy]) / $bands}]
set taps {}
for {set band 0} {$band < $bands} {incr band} {
    set y [expr {([$core yMin] + ($band + 0.5) * $band_height) / $micron}]
    place_inst -name clock_tap_$band -cell BUFx16f_ASAP7_75t_L -location [list $trunk_x $y]
    set net [odb::dbNet_create $block clock_band_$band]
    $net setSigType CLOCK
    set tap [$block findInst clock_tap_$band]
    [$tap findITerm A] connect $trunk
    [$tap findITerm Y] connect $net
    lappend taps $net
}

foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {$inst eq $root} continue
    set y [lindex [$inst getLocation] 1]
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    $pin disconnect
    $pin connect [lindex $taps $band]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Trees below the gates, then below the taps
# The gated trees come first, so that the taps' trees see each gate's own
# delay and balance the free registers against it. SLVT buffers are kept
# out, so the tree tracks between the corners.
set gated_nets {}
foreach gate $gates {
    lappend gated_nets [[$gate findITerm GCLK] getNet]
}

# Leaf clusters of up to 64 registers within 50 um need a fifth fewer
# buffers than the builder's own clusters (348 for 431 on release 1.0's
# placement), and the tree's power fell from 6.0 to 5.4 mW with them.
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options {-max_skew 20 -max_slew 55 -sink_clustering_size 64 -sink_clustering_max_diameter 50}
set_dont_use {BUF*_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $tree_cells {*}$tree_options
clock_tree_synthesis -clk_nets [lmap net $taps {$net getName}] -buf_list $tree_cells {*}$tree_options
unset_dont_use {BUF*_ASAP7_75t_SL}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
source flow/spares_hold.tcl
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap sizes
# The tree builder balances each tap's registers among themselves but not
# against the other taps, whose arrivals differ by the trunk's wire and by
# the depth of their gated trees. The taps are sized in turn, twice over,
# each to the size that leaves the least spread between the taps' mean
# arrivals. Spreads within 0.5 ps count as equal, and then the one whose
# latest tap comes earlier wins.
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set cell [[$inst getMaster] getName]
            if {[string match ICG* $cell]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins [sta::db_to_sta_pin $pin]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc tap_means {tap_registers} {
    lmap registers [dict values $tap_registers] {mean_arrival $registers}
}

set tap_registers {}
foreach net $taps {
    dict set tap_registers [[$net getFirstOutput] getInst] [registers_below $net]
}
set tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 0} {$round < 2} {incr round} {
    foreach tap [dict keys $tap_registers] {
        set best {inf inf}
        foreach size $tap_sizes {
            replace_cell [$tap getName] $size
            set means [tap_means $tap_registers]
            set latest [tcl::mathfunc::max {*}$means]
            set spread [expr {$latest - [tcl::mathfunc::min {*}$means]}]
            if {$spread < [lindex $best 0] - 0.5 || ($spread < [lindex $best 0] + 0.5 && $latest < [lindex $best 1])} {
                set best [list $spread $latest $size]
            }
        }
        replace_cell [$tap getName] [lindex $best 2]
    }
}
foreach tap [dict keys $tap_registers] mean [tap_means $tap_registers] {
    puts [format "cts: %s %s, mean arrival %.1f ps" [$tap getName] [[$tap getMaster] getName] $mean]
}
detailed_placement

# Reports of the tree
report_cts -out_file $::env(REPORTS)/cts.txt
report_clock_skew -digits 1 > $::env(REPORTS)/cts_skew.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/cts_skew.txt
foreach corner {ss ff} {
    puts "clock latency at $corner:"
    report_clock_latency -scenes func_$corner -include_internal_latency -digits 1
}

# Timing repair
# Hold gets 8 ps of margin at every scene, because the tile's hold paths
# read 4 to 6 ps worse in the top's flat timing than in the tile alone. The
# HB delay cells are for hold alone: setup repair once put an HB1xp67 at the
# root of scan_en's twelve loads, which slewed 471 ps on the routed wires.
set_dont_use {HB*_ASAP7_75t_L}
repair_timing -setup
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 8
set_dont_use {HB*_ASAP7_75t_L}
repair_timing -setup
unset_dont_use {HB*_ASAP7_75t_L}
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts "worst paths in $scene:"
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 -digits 1
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/cts_setup.txt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS)/cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS)/cts_electrical.txt
report_design_area

write_def $::env(OUT)
