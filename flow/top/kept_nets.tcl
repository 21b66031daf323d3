# Nets that repair must leave as they are, from detailed placement on

# Broadcast buses
# The inverter after each stage A register drives its bus from the stage A
# box over a tile row (see global placement).
set_dont_touch [get_nets u_broadcast.g_column*.stage_a_*]

# Column 3 repeaters
# Each buffer half way along a column 3 bus, and the net beyond it, stay as
# global placement put them.
set_dont_touch [get_cells u_broadcast.g_column*.stage_a_*_repeater]
