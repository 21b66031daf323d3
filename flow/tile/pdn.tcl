# Tile power grid: M1 rails, M5 straps, supply pins on M5

source flow/load.tcl
read_def $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The straps are the tile's supply pins, so the top joins them from M6
# wherever its own grid crosses the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(OUT)
