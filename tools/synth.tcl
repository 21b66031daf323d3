# Synthesis of one level, driven by tools.mk

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set libraries  $::env(SYNTH_LIBS)
set sources    $::env(SYNTH_RTL)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]

file mkdir $out/reports

# Libraries
# The first Liberty file sets the units, so the LVT slow corner goes first.
read_liberty {*}$libraries
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef -library $lef
}

# Cells kept out of synthesis
# Flops without a scan twin (DFFHQx4, the falling-edge ones) would block the
# scan swap after the floorplan, so only DFFHQNx1-3 and the asynchronous
# DFFASRHQNx1 of the reset synchronizer remain. Scan flops and clock gates
# come in later or from the RTL only.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHLx* DLLx*
    SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# Sources
read_rtl -top $top -unit_per_file -ignore_assertions {*}$sources
foreach module $blackboxes {
    read_rtl -blackbox $module
}
set_reset_inputs rst_n

# Registers
# Registers keep their names, polarity and copies, so the pipeline clones
# written in the RTL survive and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $::env(THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Path derate of the estimate
# SYNTH_DERATE lengthens the estimated paths between registers by the SDC's
# late derate, where a level's placed paths came out short of the estimate.
if {[info exists ::env(SYNTH_DERATE)] && $::env(SYNTH_DERATE) ne ""} {
    set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]
}

synthesize -effort high -stages $out/stages
report_results
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt

# Threshold flavour mix
set total 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [open $out/reports/synth_flavours.txt w]
puts $summary [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $summary
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total $share]

write_netlist $::env(SYNTH_NETLIST)
