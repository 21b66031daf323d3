# Threshold recovery on the routed tile
#
# Sourced by the ECO stage once the extracted timing meets. SLVT cells with
# setup slack to spare become their LVT twins, which have the same footprint
# and pins, so no wire changes. An LVT cell takes less energy a transition
# (FAx1 10% and INVx1 6% at TT) but is slower, so the cells go over in
# rounds from the most slack down, and any cell of a round that leaves a path
# below the margin goes back. Hold only gains, since the tree has no SLVT.

proc slvt_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend cells $inst }
    }
    return $cells
}

# Worst setup slack at a cell's outputs, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $pin] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc twin {inst flavour} {
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour" name
    return $name
}

proc swap_to {insts flavour} {
    foreach inst $insts {
        replace_cell [$inst getName] [twin $inst $flavour]
    }
}

set before [llength [slvt_cells]]
foreach floor $recovery_floors {
    set round {}
    foreach inst [slvt_cells] {
        if {[cell_slack $inst] >= $floor} { lappend round $inst }
    }
    if {![llength $round]} continue
    swap_to $round L

    # Cells of the round on paths that fell below the margin go back, the
    # worst first, until the round meets it.
    for {set pass 0} {$pass < 20 && [worst_slack max] < $recovery_margin} {incr pass} {
        set back {}
        foreach inst $round {
            if {[cell_slack $inst] < $recovery_margin} { lappend back $inst }
        }
        if {![llength $back]} break
        swap_to $back SL
        set returned [dict create]
        foreach inst $back { dict set returned $inst 1 }
        set round [lmap inst $round {if {[dict exists $returned $inst]} continue; set inst}]
    }
    puts [format "threshold recovery: floor %s ps, %d cells to LVT, setup %s ps" \
        $floor [llength $round] [worst_slack max]]
}
puts [format "threshold recovery: %d of %d SLVT cells to LVT" [expr {$before - [llength [slvt_cells]]}] $before]
