# Top power grid: M8 and M9 mesh, joined down to the rails, the SRAM pins
# and the tiles' M5 supply pins

source flow/load.tcl
read_def $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and standard cell rails
# The straps of each net are 5.4 um apart on M8 and M9, with the other net's
# halfway between, 1.7 um wide with the deck's 1.0 um between them. The M9
# straps are the block's supply pins. M5 straps take the rails up under the
# mesh every 2.7 um, because an 18 nm rail has about 90 ohm/um on M1, and at
# 5.4 um column 3's repeaters, 5 um from their strap, lost 2% (run 024).
# The cut pitches are the deck's: 0.078 um for V6 and V7, 0.114 um for V8.
# Under a wide M8 strap a whole via array left M6 landings as tall as the
# strap, over the deck's 0.64 um limit for M6, so the stacks from M5 to M8
# are split into single cuts on M6 and M7, each with a landing of its own.
# At a 0.08 um pitch those landings stood 26 nm apart on M6 and 10 nm on M7,
# under the deck's 32 and 40 nm, so they are 0.16 um apart, which leaves 106
# and 90 nm. Each landing closes the M6 and M7 tracks it sits on, so over the
# logic a stack keeps three cuts, which left the spine's mouth with the M6
# tracks it needs and cost the cells 0.1% of drop (run 024).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.16 M7 0.16} -max_rows 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 rows across the whole macro. M5 straps over each
# SRAM, 2.16 um apart, cross them and reach the mesh. Their stacks keep three
# cuts, like those over the logic. With every cut, the M6 landings under each
# M8 strap left one or two tracks for the wires that cross an SRAM, and
# global routing overflowed at the sample SRAMs' pin edges (run 024). The halo is half the rows' own, so the rails next to a macro
# still meet a strap of the standard cell grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -split_cuts {M6 0.16 M7 0.16} -max_rows 3

# Tiles
# The tile's M5 straps are its supply pins, joined straight from M8. Over the
# tiles each stack keeps two rows of cuts, so it closes only a few of the M6
# tracks that the broadcast and result buses take.
define_pdn_grid -name tile -macro -cells acq_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Bumps
# The block sits under a 40 um bump array, VDD and VSS alternating in a
# checkerboard from a VDD bump at (20, 20). Each 16 um pad lands on the M9
# straps of its net that it covers, over the whole 16 um of each, so every
# strap under a pad gets a feed point each micron along that length. The
# sources go out for the drop analysis and for sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 40.0
set pad 16.0
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend straps($name) [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
    }
    set pads($name) {}
    set points($name) {}
}
for {set column 0} {($column + 0.5) * $pitch * $dbu <= [$die xMax]} {incr column} {
    for {set row 0} {($row + 0.5) * $pitch * $dbu <= [$die yMax]} {incr row} {
        set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {($column + 0.5) * $pitch}]
        set y [expr {($row + 0.5) * $pitch}]
        lappend pads($name) [list $x $y]
        foreach strap $straps($name) {
            lassign [lmap value $strap { expr {double($value) / $dbu} }] x0 x1 y0 y1
            if {$x1 <= $x - $pad / 2 || $x0 >= $x + $pad / 2} continue
            for {set step 0} {$step <= $pad} {incr step} {
                set point_y [expr {$y - $pad / 2 + $step}]
                if {$point_y < $y0 || $point_y > $y1} continue
                lappend points($name) [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $point_y]
            }
        }
    }
}
foreach name {VDD VSS} volts {0.7 0.0} {
    set out [open $::env(REPORTS)/bumps_$name.vsrc w]
    foreach place $pads($name) {
        puts $out [format "%.3f, %.3f, %.1f, %.2f" {*}$place $pad $volts]
    }
    close $out
    puts "bumps: [llength $pads($name)] for $name, [llength $points($name)] feed points on M9"
}
set out [open $::env(REPORTS)/power_sources.toml w]
puts $out "# Generated by flow/top/pdn.tcl: feed points under the bump pads"
puts $out "\[power\]"
foreach name {VDD VSS} {
    puts $out "sources.$name = \[[join $points($name) {, }]\]"
}
close $out

write_def $::env(OUT)
