# Top pins from the pin-order files

source flow/load.tcl
read_def $::env(IN)

source $::env(PIN_PLACES)

write_def $::env(OUT)
