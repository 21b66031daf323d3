# Top global route

source flow/top/load_scenes.tcl
read_def $::env(IN)
set ::clock_tree_built 1
read_modes
define_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}

# Layers
# Signals use M2 to M7 and the clock trunks M4 and M5. The tiles block M1 to
# M5, so every wire over a tile row runs east and west on M6 and turns on M7.
# M2 and M3 lose more of their tracks to the cells' pins than the layers
# above.
set_routing_layers -signal M2-M7 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Broadcast buses
# The buses run at the layers' own width. A rule of twice the width and
# spacing on column 3's buses left their extracted resistance at 16 ohm/um,
# the same as column 2's plain ones, and stage B still saw up to 571 ps of
# slew against the limit of 320 (run 017), while the rule took tracks over
# the tile rows.

# Unused SRAM outputs
# The tally keeps 30 of its SRAMs' 32 bits, so rd_out[30] and rd_out[31]
# of each tally SRAM have no wire, and the lone 24 nm pin is under the
# deck's M4 width (M4.W.5). Each unused pin gets an M4 stub of its own net
# out into the channel, long enough for the layer's minimum area.
# The router does not keep other wires out of a fixed stub's end-of-line
# zone (Lef58EolKeepOut on M4 in run 027). The zone reaches 48 nm past the
# end and 48 nm back along the stub, on the stub's track and the two beside
# it, so M4 obstructions close those tracks: a bar across all three 24 nm
# past the end, and a bar on each side track along the stub. The router
# checks an obstruction as it checks metal, so every bar is 24 nm wide and
# stands 24 nm clear of the stub and the SRAM. A bar that touched the end
# left a short and an end-of-line marker at every stub, and a 48 nm bar is
# wide metal that needs 72 nm (run 046).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
proc m4_obstruction {x0 x1 y0 y1} {
    odb::dbObstruction_create $::block $::m4 [expr {min($x0, $x1)}] $y0 [expr {max($x0, $x1)}] $y1
}
set stubs 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set outline [$inst getBBox]
    set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_unused"]
            $iterm connect $net
        }

        # Stub 72 nm out from the SRAM edge
        set pin [$iterm getBBox]
        if {[$pin xMin] < $middle} {
            set edge [$pin xMin]
            set step -24
        } else {
            set edge [$pin xMax]
            set step 24
        }
        set inner [expr {$edge - $step}]
        set end [expr {$edge + 3 * $step}]
        set y0 [$pin yMin]
        set y1 [$pin yMax]
        $net setSpecial
        odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m4 [expr {min($inner, $end)}] $y0 \
            [expr {max($inner, $end)}] $y1 NONE

        # Bars around the end-of-line zone
        m4_obstruction [expr {$end + $step}] [expr {$end + 2 * $step}] [expr {$y0 - 48}] [expr {$y1 + 48}]
        m4_obstruction [expr {$edge + $step}] [expr {$end + $step}] [expr {$y0 - 48}] [expr {$y0 - 24}]
        m4_obstruction [expr {$edge + $step}] [expr {$end + $step}] [expr {$y1 + 24}] [expr {$y1 + 48}]
        incr stubs
    }
}
puts "unused SRAM outputs: $stubs stubs"

# The router writes the congestion report only when something overflows.
file delete -force $::env(REPORTS)/groute_congestion.rpt
global_route -guide_file $::env(GUIDES) -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose

# Congestion map
# One pixel a gcell, from the router's own demand and capacity, the fuller
# of the horizontal and the vertical layers: dark blue is empty, then green,
# yellow and red up to full, and white is over capacity.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend layers $layer [$layer getDirection]
}
set map [open $::env(REPORTS)/groute_congestion.ppm wb]
puts -nonewline $map "P6\n$columns $rows\n255\n"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line ""
    for {set x 0} {$x < $columns} {incr x} {
        set use(HORIZONTAL) 0.0
        set use(VERTICAL) 0.0
        set room(HORIZONTAL) 0.0
        set room(VERTICAL) 0.0
        foreach {layer direction} $layers {
            set use($direction) [expr {$use($direction) + [$grid getUsage $layer $x $y]}]
            set room($direction) [expr {$room($direction) + [$grid getCapacity $layer $x $y]}]
        }
        set fill 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            if {$room($direction) > 0} {
                set fill [expr {max($fill, $use($direction) / $room($direction))}]
            } elseif {$use($direction) > 0} {
                set fill 2.0
            }
        }
        if {$fill > 1.0} {
            append line [binary format c3 {-1 -1 -1}]
        } elseif {$fill < 0.5} {
            append line [binary format c3 [list 0 [expr {int(400 * $fill)}] [expr {int(120 * (1 - 2 * $fill))}]]]
        } else {
            append line [binary format c3 [list [expr {int(255 * min(1.0, 4 * ($fill - 0.5)))}] [expr {int(400 * (1 - $fill))}] 0]]
        }
    }
    puts -nonewline $map $line
}
close $map

# Timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS)/groute_setup.txt

write_def $::env(OUT)
