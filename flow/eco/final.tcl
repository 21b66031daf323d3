# ECO final layout: the start's fillers back under their own names where
# no new or changed cell stands, fill in the gaps left, then the netlist,
# parasitics and abstract as for the release

source flow/top/load_scenes.tcl
source flow/eco/place.tcl
read_def $::env(IN)
set block [ord::get_db_block]

# Cells that differ from the start
set handle [open $::env(START_CELLS)]
set start [dict create]
foreach line [split [string trim [read $handle]] \n] {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $handle
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
        lappend changed $inst
    }
}
puts "eco final: [llength $changed] cells new or changed since the start"
set dropped [restore_fillers $block $::env(FILLERS) $changed]
set handle [open $::env(REPORTS)/eco_fillers_dropped.txt w]
puts $handle [join $dropped \n]
close $handle

# Fill cells
# The gaps left by removed cells and by fillers that overlapped new ones
# take new fillers, each flavour's gaps its own, as in the release.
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
