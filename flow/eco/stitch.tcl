# New scan flops into the top's chains
#
# Each new flop joins a chain that is shortest over its whole length (the
# top's flops and the tile chain it passes), so the sixteen stay within one
# flop of each other. It goes in after a flop of that chain, and takes over
# that flop's link to the next one, hold buffers included, so the old hop
# keeps its padding. The flop before it is the nearest one on its own clock
# leaf, counted 20 um nearer than the rest, because the new short hop then
# sees no skew and needs no hold buffers.

proc chain_lengths {path} {
    set chains [dict create]
    set handle [open $path]
    set chain {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\d+)(?: (\S+) (\d+))?} $line -> chain length tile tile_chain]} {
            dict set chains $chain length $length
            dict set chains $chain tile $tile
            dict set chains $chain tile_chain $tile_chain
            dict set chains $chain members {}
        } elseif {$chain ne {} && [regexp {^\s+(\S+)} $line -> member]} {
            dict with chains $chain { lappend members $member }
        }
    }
    close $handle
    return $chains
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin on the flop's output net that leads to the next flop's scan input,
# through any buffers between them
proc first_hop {block flop next} {
    set pin [[$block findInst $next] findITerm SI]
    for {set step 0} {$step < 64} {incr step} {
        set net [$pin getNet]
        if {$net eq "NULL"} { error "eco stitch: $next/SI has no net" }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq {}} { error "eco stitch: no driver on [$net getName]" }
        set cell [$driver getInst]
        if {[$cell getName] eq $flop} {
            return $pin
        }
        set inputs {}
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} {
            error "eco stitch: [$cell getName] between $flop and $next is no buffer"
        }
        set pin [lindex $inputs 0]
    }
    error "eco stitch: no path from $flop to $next"
}

proc stitch_new_flops {block new_insts top_report tile_report out} {
    # A flop on the same clock leaf counts as 20 um nearer.
    set leaf_bonus [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set chains [chain_lengths $top_report]
    set tile_lengths [chain_lengths $tile_report]
    set totals [dict create]
    dict for {chain data} $chains {
        set tile_chain [dict get $data tile_chain]
        dict set totals $chain [expr {[dict get $data length] + [dict get $tile_lengths $tile_chain length]}]
    }
    set flops {}
    foreach inst $new_insts {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set touched {}
    set log {}
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set shortest [tcl::mathfunc::min {*}[dict values $totals]]
        lassign [center [$flop getBBox]] x y
        set leaf [[$flop findITerm CLK] getNet]
        set best {}
        dict for {chain data} $chains {
            if {[dict get $totals $chain] != $shortest} continue
            set members [dict get $data members]
            for {set index 0} {$index < [llength $members] - 1} {incr index} {
                set member [lindex $members $index]
                set next [lindex $members [expr {$index + 1}]]
                if {[string match u_tile_* $member] || [string match u_tile_* $next]} continue
                set member_inst [$block findInst $member]
                lassign [center [$member_inst getBBox]] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                set other_leaf [expr {[[$member_inst findITerm CLK] getNet] ne $leaf}]
                set cost [expr {$distance + $other_leaf * $leaf_bonus}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $other_leaf $distance $chain $index $member $next]
                }
            }
        }
        lassign $best cost other_leaf distance chain index member next
        set hop [first_hop $block $member $next]
        set member_output [[[$block findInst $member] findITerm QN] getNet]
        set output [[$flop findITerm QN] getNet]
        $hop disconnect
        $hop connect $output
        [$flop findITerm SI] connect $member_output
        lappend touched [$member_output getName] [$output getName]
        dict with chains $chain { set members [linsert $members [expr {$index + 1}] [$flop getName]] }
        dict incr totals $chain
        lappend log [format "%s: chain %d after %s, %.1f um away%s, chain now %d flops" \
            [$flop getName] $chain $member [expr {$distance / 1000.0}] \
            [expr {$other_leaf ? " on another clock leaf" : " on the same clock leaf"}] [dict get $totals $chain]]
    }
    set handle [open $out w]
    puts $handle [join $log \n]
    dict for {chain total} $totals {
        puts $handle "chain $chain total $total"
    }
    close $handle
    puts [join $log \n]
    set lengths [dict values $totals]
    puts "eco stitch: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    return $touched
}
