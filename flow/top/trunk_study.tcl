# Study of a dedicated clock trunk to the eight tile pins, on the clocked top

source flow/top/load_scenes.tcl
read_def $::env(IN)
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

# Trunk
# The tile pins leave the tree that the flow built and hang on a chain of
# BUFx24 along the spine from the clock port to the middle of the tile block
# (282.24 um, halfway between the first and last tile column). From there
# the branches reach the columns at equal lengths, optionally through a
# buffer at each half and at each column.
set buffers 0
proc trunk_buffer {x net} {
    global block master buffers dbu
    set inst [odb::dbInst_create $block $master "trunk_buffer_$buffers"]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int(136.485 * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block "trunk_net_$buffers"]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    incr buffers
    return $out
}

if {$::env(TRUNK_STEP_UM) > 0} {
    foreach tile {0 1 2 3 4 5 6 7} {
        [[$block findInst u_tile_$tile] findITerm clk] disconnect
    }
    set net [trunk_buffer 3.0 [$block findNet clk]]
    set x 3.0
    set middle 282.24
    while {$x + $::env(TRUNK_STEP_UM) < $middle} {
        set x [expr {$x + $::env(TRUNK_STEP_UM)}]
        set net [trunk_buffer $x $net]
    }
    set net [trunk_buffer $middle $net]
    foreach half {-1 1} {
        set half_x [expr {$middle + $half * 75.6}]
        set half_net [expr {$::env(HALF_BUFFERS) ? [trunk_buffer $half_x $net] : $net}]
        foreach side {-1 1} {
            set column_x [expr {$half_x + $side * 37.8}]
            set column_net [expr {$::env(COLUMN_BUFFERS) ? [trunk_buffer $column_x $half_net] : $half_net}]
            set column [expr {round(($column_x - 168.77) / 75.6)}]
            foreach tile [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
                [[$block findInst u_tile_$tile] findITerm clk] connect $column_net
            }
        }
    }
}

# Arrivals at the tile pins, slow corner, from placement
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::env(TRUNK_LAYERS)
estimate_parasitics -placement
set arrivals {}
foreach tile {0 1 2 3 4 5 6 7} {
    lappend arrivals [get_property [get_pins u_tile_$tile/clk] arrival_max_rise]
}
puts [format "trunk: step %s um, half buffers %s, column buffers %s, wires on %s, %d buffers: tile pins %.1f to %.1f ps" \
    $::env(TRUNK_STEP_UM) $::env(HALF_BUFFERS) $::env(COLUMN_BUFFERS) $::env(TRUNK_LAYERS) $buffers \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_checks -through [get_pins u_tile_6/clk] -path_delay max -scenes func_ss -format full_clock_expanded \
    -fields {slew cap} -digits 1 -group_path_count 1
