# Verilog netlist of a placed or routed level, for the simulations

source flow/load.tcl
read_def $::env(IN)

write_verilog $::env(OUT)
