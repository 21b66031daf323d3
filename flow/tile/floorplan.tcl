# Tile floorplan

source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Outline from the synthesized area
source $::env(OUTLINE)
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps and row ends
# At 24 um every cell stays within the 30 um from a tap that the kit allows.
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_def $::env(OUT)
