# Liberty view of the routed tile at one corner

source flow/load.tcl
read_def $::env(IN)

# Constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the
# view, so the lines that set drivers are left out.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc [file rootname $::env(OUT)].sdc
set sink [open $view_sdc w]
puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sink

# The tree is built, so the view carries the tile's own clock insertion
# delay, and the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
