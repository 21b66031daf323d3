# Top final layout: fill cells, supply pins, netlist, parasitics and abstract

source flow/top/load_scenes.tcl
read_def $::env(IN)

# Fill cells
# Only plain fillers go in after routing, because the decap cells carry M1
# shapes that can come too close to the wires. Each flavour's gaps take its
# own fillers, to keep the implant layers whole.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_def $::env(OUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL} $::env(NETLIST)

# Hand-off views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUT)].lef
