# Abstract LEF of a hardened level

source flow/load.tcl
read_def $::env(IN)

write_abstract_lef -bloat_occupied_layers $::env(OUT)
