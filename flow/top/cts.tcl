# Top clock tree, then setup and hold repair at the slow and fast corners

source flow/top/load_scenes.tcl
read_def $::env(IN)
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5

# The weak xp and x1p sizes slew badly on long wires. Scan flops and clock
# gates are placed by the scan swap and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

source flow/top/kept_nets.tcl
source flow/spares_hold.tcl

# Clock wires
# The trunks run on M4 and M5 through the feeder strip, the SRAM channels
# and the spine, away from the M6 tracks of the buses, and the estimate
# takes those layers' values. The platform's own clock estimate is about
# 2.6 times their resistance.
set_wire_rc -clock -layers {M4 M5}

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the 24 SRAMs a tree of their own, which lands
# them far ahead of their flops. They are taken off the clock net here and
# hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_256x32}} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked by [[$pin getNet] getName]"
    }
    $pin disconnect
    lappend srams $inst
}

# Tree
# LVT buffers only. The tiles' clk pins carry their own insertion delay in
# the tile's Liberty (about 205 ps at the slow corner), and the tree arrives
# there that much earlier, so every top register sits near 410 ps of
# latency. Up to 35 ps of skew, 5% of the period, may be spent on the
# derotator's multiply paths, and the bound also keeps the port registers
# near the mean arrival that their budgets count from.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 35 -useful_skew 35 -max_slew 55

# SRAMs onto the register tree
# Each SRAM takes the leaf net that clocks most of the registers within two
# cells of its pins (its address, write data and read data registers), so
# it is clocked with them. Nets behind a clock gate are passed over.
proc ungated_leaf {net} {
    while {$net ne "NULL"} {
        if {[$net getName] eq "clk"} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$cell getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc nearby_registers {sram depth} {
    set registers {}
    set seen [dict create $sram 1]
    set nets {}
    foreach pin [$sram getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$pin getNet]
        }
    }
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    lappend registers $inst
                } elseif {$level < $depth && ![[$inst getMaster] isBlock]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $registers
}

set db [ord::get_db]
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach sram $srams {
    set votes {}
    foreach register [nearby_registers $sram 2] {
        set leaf [[$register findITerm CLK] getNet]
        if {[ungated_leaf $leaf]} {
            dict incr votes [$leaf getName]
        }
    }
    if {![dict size $votes]} {
        error "cts: no register near [$sram getName] on the clock tree"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

    # The SRAM's clock pin takes 25 fF, as much as a whole leaf of flops, so
    # it gets a buffer of its own beside the leaf's buffer, fed from the
    # same parent net. It then arrives with the flops of that leaf.
    set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    incr index
    puts "cts: [$sram getName] beside $best ([dict get $votes $best] of [tcl::mathop::+ {*}[dict values $votes]] registers)"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
source flow/spares_hold.tcl
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Reports of the tree
report_cts -out_file $::env(REPORTS)/cts.txt
report_clock_skew -digits 1 > $::env(REPORTS)/cts_skew.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS)/cts_skew.txt
foreach corner {ss ff} {
    puts "clock latency at $corner:"
    report_clock_latency -scenes func_$corner -include_internal_latency -digits 1
}
report_clock_skew -digits 1

# Timing repair
# Every scene is repaired at once: setup in functional mode, hold in both
# modes and at both corners. Hold may take setup slack, and the last setup
# pass wins it back where it can. Without that, a hold pass whose setup
# could not be won back was taken back whole, and the sample inputs, the
# tally SRAMs' address pins and the reset synchronizer in shift mode kept
# up to 73 ps of hold misses.
repair_timing -setup

# Configuration word
# Each bit loads through an AO32 that takes both the late load enable from
# smp_valid and the sample bit. Hold repair padded the AO32's output, which
# both paths share, so the enable paid the sample bit's hold buffers in
# setup and the flat check read +0.1 ps (run 040). The nets from the AO32s
# to the word are held during hold repair, so its buffers go onto the
# sample bit's own branch, which has over 100 ps of setup to spare.
set word_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_config.word*] -filter "lib_pin_name == D"]]
set_dont_touch $word_nets
repair_timing -hold -hold_margin 5 -allow_setup_violations
unset_dont_touch $word_nets
source flow/top/input_hold.tcl
repair_input_hold 25
repair_timing -setup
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
