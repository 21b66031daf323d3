# Top scan chains, stitched by location after global placement
#
# Chain c runs through chain c mod 2 of tile c / 2. The top's scan flops are
# cut by x into 32 slices, and chain c takes slice c and slice 31 - c, so
# chain 0 owns the westmost and the eastmost slice. Both ends of every chain
# must lie near its scan ports, which sit together on the south edge under
# the SRAM field, because the ports get half the period in functional mode
# and no buffer can stand over a tile. So the chain starts in the west half
# of its western slice, crosses its eastern slice towards the tile, passes
# through the tile, and comes back through the east half of its western
# slice. The long hops then run from flop to flop, or between a flop and a
# tile pin, with a whole period each. SDFH has only QN, so every stage
# inverts the shifted data.

set block [ord::get_db_block]
set chain_count 16
set columns 8

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]

# Chain lengths
# The tile gives its chain 0 the odd flop, so the top's odd chains take the
# leftover flops first, which keeps all sixteen within one flop of each other.
set lengths [lrepeat $chain_count [expr {[llength $flops] / $chain_count}]]
set extra_order {1 3 5 7 9 11 13 15 0 2 4 6 8 10 12 14}
foreach chain [lrange $extra_order 0 [expr {[llength $flops] % $chain_count - 1}]] {
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}

# Slices
# Slices are handed out from the west, chain 0 to 15, and then from 15 back
# to 0, so each chain's first slice is its western one.
set owners {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend owners $chain
}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    lappend owners $chain
}
set west [lrepeat $chain_count {}]
set east [lrepeat $chain_count {}]
set first 0
foreach chain $owners {
    set length [lindex $lengths $chain]
    if {[lindex $west $chain] eq {}} {
        set size [expr {($length + 1) / 2}]
        lset west $chain [lrange $flops $first [expr {$first + $size - 1}]]
    } else {
        set size [expr {$length / 2}]
        lset east $chain [lrange $flops $first [expr {$first + $size - 1}]]
    }
    incr first $size
}

# Serpentine walk of flops sorted by x, in columns north and south in turn
proc walk {members column_count} {
    set length [llength $members]
    set order {}
    for {set column 0} {$column < $column_count} {incr column} {
        set column_first [expr {$column * $length / $column_count}]
        set column_last [expr {($column + 1) * $length / $column_count - 1}]
        set cells [lsort -integer -index 2 [lrange $members $column_first $column_last]]
        if {$column % 2} {
            set cells [lreverse $cells]
        }
        lappend order {*}[lmap cell $cells { lindex $cell 0 }]
    }
    return $order
}

# Index of the flop nearest a point
proc nearest {order x y} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $order {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc port_point {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_of {block name} {
    regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan stitch: no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "scan stitch: $inst_name has no pin $pin_name"
    }
    return $pin
}

proc pin_x {pin} {
    set box [$pin getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tile [expr {$chain / 2}]
    set tile_chain [expr {$chain % 2}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $chain"
    }
    set tile_in [pin_of $block "u_tile_$tile/scan_in\[$tile_chain\]"]
    set tile_out [pin_of $block "u_tile_$tile/scan_out\[$tile_chain\]"]

    # West slice, cut in two by x
    set members [lindex $west $chain]
    set half [expr {[llength $members] / 2}]
    set outward [walk [lrange $members 0 [expr {$half - 1}]] [expr {$columns / 2}]]
    set inward [walk [lreverse [lrange $members $half end]] [expr {$columns / 2}]]

    # The walks start and end at the flops nearest the ports. The outward
    # walk is turned round at the flop nearest scan_in, and the inward one at
    # the flop nearest scan_out, so the one long hop of each stays between
    # two flops.
    set start [nearest $outward {*}[port_point $scan_in]]
    set outward [concat [lrange $outward $start end] [lreverse [lrange $outward 0 [expr {$start - 1}]]]]
    set finish [nearest $inward {*}[port_point $scan_out]]
    set inward [concat [lrange $inward 0 [expr {$finish - 1}]] [lreverse [lrange $inward $finish end]]]

    # East slice, walked towards the tile's scan input
    set members [lindex $east $chain]
    set middle_x [lindex $members [expr {[llength $members] / 2}] 1]
    if {[pin_x $tile_in] < $middle_x} {
        set members [lreverse $members]
    }
    set across [walk $members $columns]

    # Last flop
    # Neither synchronizer stage may end a chain, so such a flop trades
    # places with the nearest one before it.
    set last [expr {[llength $inward] - 1}]
    if {[string match u_reset_sync.* [[lindex $inward $last] getName]]} {
        for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
            if {![string match u_reset_sync.* [[lindex $inward $swap] getName]]} break
        }
        set moved [lindex $inward $swap]
        lset inward $swap [lindex $inward $last]
        lset inward $last $moved
    }

    # Scan input
    # The RTL joins scan_in to the tile's chain, and the top's flops now come
    # first.
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        error "scan stitch: scan_in\[$chain\] has no net"
    }
    $tile_in disconnect
    foreach inst [concat $outward $across] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Through the tile
    $tile_in connect $previous
    set previous [$tile_out getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "u_tile_${tile}_scan_out_$tile_chain"]
        $tile_out connect $previous
    }
    foreach inst $inward {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Scan output
    # The RTL ties scan_out low; the tie cell goes and the port joins the
    # last flop's output.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach pin [$tied getITerms] {
            set cell [$pin getInst]
            if {![string match TIE* [[$cell getMaster] getName]]} {
                error "scan stitch: scan_out\[$chain\] is driven by [$cell getName]"
            }
            odb::dbInst_destroy $cell
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous

    set length [expr {[llength $outward] + [llength $across] + [llength $inward]}]
    puts "scan chain $chain: $length top flops, through u_tile_$tile chain $tile_chain"
    puts $report "chain $chain $length u_tile_$tile $tile_chain"
    foreach inst [concat $outward $across [list "u_tile_$tile"] $inward] {
        if {$inst eq "u_tile_$tile"} {
            puts $report "  $inst"
        } else {
            puts $report "  [$inst getName]"
        }
    }
}
close $report
