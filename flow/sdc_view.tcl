# Constraints of one mode as the final layout is timed, for hand-off

source flow/load.tcl
read_def $::env(IN)
read_spef $::env(SPEF)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints look up once the tree is built. The written file
# names that register's clock pin, so it stands without the lookup.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
