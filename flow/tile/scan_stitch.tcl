# Scan chains, stitched by location after global placement
#
# The scan flops are cut by x into one slice per chain, the first chain
# westmost. Each slice is cut into columns of equal count, walked north and
# south in turn from the slice's edge away from the chain's scan_out pin, so
# the chain ends near that pin. In the tile, chain 0 takes the west half and
# chain 1 the east half, and both walk from the outer edge to the middle of
# the south edge. A level whose flops reach far from its scan_out pins can
# give each chain two slices, one from each end of the die, so that no chain
# has to end far away. SDFH has only QN, so every stage inverts the shifted
# data.

set block [ord::get_db_block]

# Settings a level may give before sourcing this script
# scan_chains holds the feed and the output port of each chain, in slice
# order. A feed is a port or an INSTANCE/PIN, such as a block's scan_out pin.
if {![info exists scan_chains]} {
    set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
}
if {![info exists scan_columns]} {
    set scan_columns 8
}
# Flops left over from an even split go to the chains in this order.
if {![info exists scan_extra_order]} {
    set scan_extra_order {}
    for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
        lappend scan_extra_order $chain
    }
}
# Slices per chain, one or two
if {![info exists scan_pieces]} {
    set scan_pieces 1
}
# A chain never ends on a flop whose name matches one of these.
if {![info exists scan_no_end]} {
    set scan_no_end {}
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]

# Chain lengths
set chain_count [llength $scan_chains]
set lengths [lrepeat $chain_count [expr {[llength $flops] / $chain_count}]]
foreach chain [lrange $scan_extra_order 0 [expr {[llength $flops] % $chain_count - 1}]] {
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}

# Slices
# With two slices a chain, chain c takes slice c from the west and slice c
# from the east, so the westmost chain also takes the eastmost slice.
set slice_owners {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend slice_owners [list $chain 0]
}
if {$scan_pieces == 2} {
    for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
        lappend slice_owners [list $chain 1]
    }
} elseif {$scan_pieces != 1} {
    error "scan stitch: scan_pieces is 1 or 2"
}
set slices [lrepeat $chain_count {}]
set first 0
foreach owner $slice_owners {
    lassign $owner chain piece
    set length [lindex $lengths $chain]
    set size [expr {$piece == 0 ? ($length + $scan_pieces - 1) / $scan_pieces : $length / $scan_pieces}]
    lset slices $chain [concat [lindex $slices $chain] [list [lrange $flops $first [expr {$first + $size - 1}]]]]
    incr first $size
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc feed_net {block name} {
    if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        return [port_net $block $name]
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan stitch: no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "scan stitch: $inst_name has no pin $pin_name"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
        $pin connect $net
    }
    return $net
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

proc may_end {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return 1
}

set report [open $::env(REPORTS)/scan_chains.txt w]
set chain 0
foreach chain_ends $scan_chains pieces $slices {
    lassign $chain_ends feed tail
    set tail_port [$block findBTerm $tail]
    if {$tail_port eq "NULL"} {
        error "scan stitch: no port $tail"
    }
    set tail_box [$tail_port getBBox]
    set tail_x [expr {([$tail_box xMin] + [$tail_box xMax]) / 2}]

    # The slice farther from the scan_out pin comes first.
    set ranked {}
    foreach members $pieces {
        set middle_x [lindex $members [expr {[llength $members] / 2}] 1]
        lappend ranked [list [expr {abs($tail_x - $middle_x)}] $middle_x $members]
    }
    set order {}
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        lassign $entry distance middle_x members
        set length [llength $members]

        # Walk towards the scan_out pin
        if {$tail_x < $middle_x} {
            set members [lreverse $members]
        }

        # Serpentine order
        for {set column 0} {$column < $scan_columns} {incr column} {
            set column_first [expr {$column * $length / $scan_columns}]
            set column_last [expr {($column + 1) * $length / $scan_columns - 1}]
            set cells [lsort -integer -index 2 [lrange $members $column_first $column_last]]
            if {$column % 2} {
                set cells [lreverse $cells]
            }
            lappend order {*}[lmap cell $cells { lindex $cell 0 }]
        }
    }

    # Last flop
    # A flop that may not end the chain trades places with the nearest one
    # before it that may.
    set last [expr {[llength $order] - 1}]
    if {![may_end [lindex $order $last] $scan_no_end]} {
        for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
            if {[may_end [lindex $order $swap] $scan_no_end]} break
        }
        if {$swap < 0} {
            error "scan stitch: chain $chain has no flop that may end it"
        }
        set moved [lindex $order $swap]
        lset order $swap [lindex $order $last]
        lset order $last $moved
    }

    # Scan inputs
    set previous [feed_net $block $feed]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Scan output
    # The RTL ties scan_out low; the tie cell goes and the port joins the
    # last flop's output.
    set tied [$tail_port getNet]
    if {$tied ne "NULL"} {
        foreach pin [$tied getITerms] {
            set cell [$pin getInst]
            if {![string match TIE* [[$cell getMaster] getName]]} {
                error "scan stitch: $tail is driven by [$cell getName]"
            }
            odb::dbInst_destroy $cell
        }
        $tail_port disconnect
        odb::dbNet_destroy $tied
    }
    $tail_port connect $previous

    puts "scan chain $chain: [llength $order] flops from $feed to $tail"
    puts $report "chain $chain [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    incr chain
}
close $report
