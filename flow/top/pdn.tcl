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
# The straps of each net are 10.8 um apart on M8 and M9, with the other
# net's halfway between. The M9 straps are the block's supply pins. M5 straps
# take the rails up under the mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacks from M5 to M8 keep two rows of cuts under each M8 strap, so they
# close only a few M6 tracks over the tiles, where the buses run. The cut
# pitches are the deck's: 0.078 um for V6 and V7, 0.114 um for V8.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 rows across the whole macro. M5 straps over each
# SRAM cross them and reach the mesh. The halo is half the rows' own, so the
# rails next to a macro still meet a strap of the standard cell grid.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# Tiles
# The tile's M5 straps are its supply pins, joined straight from M8.
define_pdn_grid -name tile -macro -cells acq_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(OUT)
