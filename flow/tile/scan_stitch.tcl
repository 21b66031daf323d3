# Tile scan chains, stitched by location after global placement
#
# Chain 0 takes the west half of the scan flops and chain 1 the east half.
# Each half is cut into columns of equal count, walked north and south in
# turn from the outer edge to the middle of the tile, so each chain starts
# at its scan_in pin at a corner and ends near its scan_out pin in the middle
# of the south edge. SDFH has only QN, so every stage inverts the shifted
# data.

set block [ord::get_db_block]
set columns 8

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 $half-1] [lreverse [lrange $flops $half end]]]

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
foreach chain {0 1} members $halves {
    # Serpentine order
    set count [llength $members]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set cells [lsort -integer -index 2 [lrange $members $first $last]]
        if {$column % 2} {
            set cells [lreverse $cells]
        }
        lappend order {*}[lmap cell $cells { lindex $cell 0 }]
    }

    # Scan inputs
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Scan output
    # The RTL ties scan_out low; the tie cell goes and the port joins the
    # last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        foreach pin [$tied getITerms] {
            set cell [$pin getInst]
            if {![string match TIE* [[$cell getMaster] getName]]} {
                error "scan stitch: scan_out\[$chain\] is driven by [$cell getName]"
            }
            odb::dbInst_destroy $cell
        }
        $port disconnect
        odb::dbNet_destroy $tied
    }
    $port connect $previous

    puts "scan chain $chain: [llength $order] flops"
    puts $report "chain $chain [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
}
close $report
