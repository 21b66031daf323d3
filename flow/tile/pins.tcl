# Tile pins, all on the south edge

source flow/load.tcl
read_def $::env(IN)

source $::env(PIN_PLACES)

write_def $::env(OUT)
