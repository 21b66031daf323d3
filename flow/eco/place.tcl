# Placement procedures of an ECO: fillers out and back by name, the sweep of
# logic without loads, and legal places for new cells alone

proc save_fillers {block path} {
    set handle [open $path w]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} continue
        lassign [$inst getLocation] x y
        puts $handle [list [$inst getName] $master $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr count
    }
    close $handle
    puts "eco: $count fillers taken out"
}

# Every saved filler goes back under its own name unless a new cell covers
# any of its sites.
proc restore_fillers {block path new_insts} {
    set db [ord::get_db]
    set taken [dict create]
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set handle [open $path]
    set restored 0
    set dropped {}
    while {[gets $handle line] >= 0} {
        lassign $line name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    close $handle
    puts "eco: $restored fillers back in place, [llength $dropped] under new cells"
    return $dropped
}

# Cells whose outputs drive nothing, from the drivers of the given nets on
# Each entry is {name master {nets}}.
proc sweep_dead_logic {block net_names} {
    set work {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend work [[$term getInst] getName] }
        }
    }
    set removed {}
    while {[llength $work]} {
        set name [lindex $work end]
        set work [lrange $work 0 end-1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set outputs 0
        set loads 0
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets $net
            if {[$term isOutputSignal]} {
                incr outputs
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$outputs || $loads} continue
        set net_names {}
        foreach net $nets { lappend net_names [$net getName] }
        lappend removed [list $name [$master getName] $net_names]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                continue
            }
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { lappend work [[$term getInst] getName] }
            }
        }
    }
    return $removed
}

# Start place of a new cell: the mean place of the other cells on its nets,
# leaving out clock, scan enable and other wide nets. The cells on its
# output count three times, which keeps a new gate close to the register
# that it feeds (a gate placed midway added 8 ps of wire to a port path).
proc place_near_pins {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > 24} continue
        set weight [expr {[$term isOutputSignal] ? 3 : 1}]
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            set box [$cell getBBox]
            incr sum_x [expr {$weight * ([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {$weight * ([$box yMin] + [$box yMax]) / 2}]
            incr count $weight
        }
    }
    if {!$count} {
        return 0
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

# New cells whose nets reach only other new cells follow those once placed.
proc place_all_near_pins {insts} {
    set pending $insts
    while {[llength $pending]} {
        set waiting {}
        foreach inst $pending {
            if {![place_near_pins $inst]} { lappend waiting $inst }
        }
        if {[llength $waiting] == [llength $pending]} {
            error "eco: no placed cell shares a net with [[lindex $waiting 0] getName]"
        }
        set pending $waiting
    }
}

# Legal places for the given cells, with every other cell locked where it is
proc place_only {block insts} {
    set moving [dict create]
    foreach inst $insts { dict set moving $inst 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst $insts {
        set box [$inst getBBox]
        puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
    }
}
