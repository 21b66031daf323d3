# Worst setup slack through one group of cloned registers, as built and with
# each set of copies merged back into one register and repaired

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {IN SDC GROUP} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach path [concat $::env(IN) $::env(SDC) $spef] {
    if {![file exists $path]} { fail "$path is missing" }
}

source flow/load.tcl
read_def $::env(IN)
set block [ord::get_db_block]
set level [$block getName]

# Cloned registers
# Each group is found by its RTL register name. The copies of one bit are
# told apart from the other bits by what drives their D input, so that a
# code chip held by two columns forms one set.
set groups {
    acq_tile {
        dump {{dump enable} {^g_correlator\[\d+\]\.u_correlator\.dump_clone\$}}
    }
    acq_top {
        a_sample {{stage A sample} {^u_broadcast\.g_column\[\d+\]\.stage_a_sample\[}}
        a_code {{stage A code} {^u_broadcast\.g_column\[\d+\]\.stage_a_code\[}}
        a_flags {{stage A flags} {^u_broadcast\.g_column\[\d+\]\.stage_a_(valid|dump|first|last)\$}}
        b_sample {{stage B sample} {^u_broadcast\.g_tile\[\d+\]\.stage_b_sample\[}}
        b_code {{stage B code} {^u_broadcast\.g_tile\[\d+\]\.stage_b_code\[}}
        b_flags {{stage B flags} {^u_broadcast\.g_tile\[\d+\]\.stage_b_(valid|dump|first|last)\$}}
    }
}
if {![dict exists $groups $level $::env(GROUP)]} {
    fail "no clone group $::env(GROUP) in $level"
}
lassign [dict get $groups $level $::env(GROUP)] label pattern

proc plain {object} {
    string map {\\ {}} [$object getName]
}

proc cell_type {inst} {
    regsub {x[0-9p]+[a-z]*_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} type
    return $type
}

proc passes_through {inst} {
    regexp {^(BUF|HB\d|INV|CKINVDC)$} [cell_type $inst]
}

proc inverts {inst} {
    regexp {^(INV|CKINVDC)$} [cell_type $inst]
}

proc register {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [cell_type $inst]]}
}

# Every register of the level that belongs to a group
# The buffers that repeat column 3's buses carry their bus's name too.
set copies {}
foreach inst [$block getInsts] {
    if {![register $inst]} continue
    set name [plain $inst]
    dict for {key entry} [dict get $groups $level] {
        if {[regexp [lindex $entry 1] $name]} { dict set copies $inst $key }
    }
}

# What drives a net, through buffers and inverters: a port, a register
# output (a copy stands for its whole set) or one level of logic
proc source_of {net depth} {
    set parity 0
    while {1} {
        if {$net eq "NULL"} { return "open" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return "port [plain $port] $parity" }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven [plain $net]" }
        set inst [$driver getInst]
        if {![passes_through $inst]} break
        if {[inverts $inst]} { set parity [expr {1 - $parity}] }
        set net [[$inst findITerm A] getNet]
    }
    set pin [[$driver getMTerm] getName]
    if {[dict exists $::copies $inst]} {
        return "copy {[set_of $inst]} $pin $parity"
    }
    if {[register $inst] || $depth > 0} {
        return "driver [plain $inst] $pin $parity"
    }
    set inputs {}
    foreach term [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
            [$inst getITerms]] {
        if {[$term isInputSignal]} {
            lappend inputs [[$term getMTerm] getName] [source_of [$term getNet] [expr {$depth + 1}]]
        }
    }
    return "logic [cell_type $inst] {$inputs} $pin $parity"
}

proc set_of {inst} {
    if {![dict exists $::sets $inst]} {
        dict set ::sets $inst [source_of [[$inst findITerm D] getNet] 0]
    }
    dict get $::sets $inst
}

set sets {}
set members {}
dict for {inst key} $copies {
    if {$key eq $::env(GROUP)} { dict lappend members [set_of $inst] $inst }
}
if {![dict size $members]} { fail "no register of $label ($pattern) in $level" }
set cloned [dict filter $members script {source insts} { expr {[llength $insts] > 1} }]
if {![dict size $cloned]} { fail "$label: [dict size $members] registers, none of them a copy of another" }
set flops [concat {*}[dict values $cloned]]
set sizes [lsort -integer -unique [lmap insts [dict values $cloned] { llength $insts }]]

# Timing
set clock_net [[$block findBTerm clk] getNet]
set tree_built [expr {[llength [lmap term [$clock_net getITerms] \
    { if {[passes_through [$term getInst]]} { set term } else continue }]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [dict get {acq_tile M2-M5 acq_top M2-M7} $level] -clock M4-M5
set_wire_rc -clock -layers {M4 M5}
if {$tree_built} { set_propagated_clock [all_clocks] }

# Paths into a copy end at its D pin and paths out of it start at its QN,
# so the worse of the two slacks is that of every path through it.
proc worst_through {insts {pins {D QN}}} {
    set worst {}
    foreach inst $insts {
        foreach pin $pins {
            set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend worst $slack }
        }
    }
    if {![llength $worst]} { fail "$::label: no timed path through the copies" }
    tcl::mathfunc::min {*}$worst
}

proc cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$area / pow([$block getDbUnitsPerMicron], 2)}
}

set figures {}
if {$spef ne ""} {
    read_spef $spef
    source flow/checks/annotation.tcl
    set missing [drivers_without_parasitics]
    if {[llength $missing]} { fail "no parasitics for [llength $missing] drivers, such as [lrange $missing 0 4]" }
    lappend figures "extracted" [worst_through $flops]
}
estimate_parasitics -placement
lappend figures "estimated" [worst_through $flops]
set built_area [cell_area $block]

# Loads of a copy, through the buffers and inverters after it
proc loads {net parity} {
    set found {}
    set passed {}
    foreach port [$net getBTerms] {
        lappend found [list $port $parity]
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[passes_through $inst]} {
            lappend passed $inst
            set next [expr {[inverts $inst] ? 1 - $parity : $parity}]
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lassign [loads $output $next] more more_passed
                lappend found {*}$more
                lappend passed {*}$more_passed
            }
        } else {
            lappend found [list $term $parity]
        }
    }
    list $found $passed
}

proc place_of {term} {
    set box [expr {[string match *BTerm* $term] ? [$term getBBox] : [[$term getInst] getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and inverters left driving nothing are taken out, back to the
# first cell that does other work.
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set sinks [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $sinks]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![passes_through $inst]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Merge
# In every set the copy nearest the middle of all its loads is kept. The
# loads of every copy, less the other copies' scan successors, move onto
# its QN net, or onto one inverter after it where they took the true
# output. The copies' own buffers and inverters go.
set moved 0
set removed 0
set merged_flops {}
set inverter_count 0
dict for {source insts} $cloned {
    set all_loads {}
    set tree_cells {}
    foreach inst $insts {
        lassign [loads [[$inst findITerm QN] getNet] 0] found passed
        dict set copy_loads $inst $found
        lappend all_loads {*}$found
        lappend tree_cells {*}$passed
    }
    set points [lmap load $all_loads { place_of [lindex $load 0] }]
    set middle_x [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 0 }]] / max(1, [llength $points])}]
    set middle_y [expr {[tcl::mathop::+ 0 {*}[lmap point $points { lindex $point 1 }]] / max(1, [llength $points])}]
    set kept [lindex [lsort -real -index 0 [lmap inst $insts {
        lassign [place_of [$inst findITerm QN]] x y
        list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst
    }]] 0 1]
    lappend merged_flops $kept

    set inverter_master "NULL"
    foreach term [[[$kept findITerm QN] getNet] getITerms] {
        if {[$term isInputSignal] && [inverts [$term getInst]]} {
            set inverter_master [[$term getInst] getMaster]
            break
        }
    }
    if {$inverter_master eq "NULL"} {
        set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
    }

    # The kept copy's scan successor can be another copy of its own set,
    # whose pins go with it below, so loads on the removed copies are dropped.
    set keep {}
    foreach inst $insts {
        foreach load [dict get $copy_loads $inst] {
            lassign $load term parity
            $term disconnect
            if {[string match *BTerm* $term]} {
                lappend keep $load
                continue
            }
            set load_inst [$term getInst]
            if {$load_inst ne $kept && $load_inst in $insts} continue
            set scan [expr {[[$term getMTerm] getName] eq "SI"}]
            if {$inst eq $kept || !$scan} { lappend keep $load }
        }
    }
    foreach cell [lsort -unique $tree_cells] {
        set output [[$cell getFirstOutput] getNet]
        odb::dbInst_destroy $cell
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
    foreach inst $insts {
        if {$inst eq $kept} continue
        set inputs [lmap pin {D SI} { [$inst findITerm $pin] getNet }]
        set output [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        foreach net $inputs { prune $net }
        incr removed
    }

    set direct [[$kept findITerm QN] getNet]
    set inverted "NULL"
    foreach load $keep {
        lassign $load term parity
        if {$parity && $inverted eq "NULL"} {
            incr inverter_count
            set inverter [odb::dbInst_create $block $inverter_master "clone_merge_inverter_$inverter_count"]
            lassign [$kept getLocation] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            set inverted [odb::dbNet_create $block "clone_merge_net_$inverter_count"]
            [$inverter findITerm A] connect $direct
            [$inverter getFirstOutput] connect $inverted
        }
        $term connect [expr {$parity ? $inverted : $direct}]
        incr moved
    }
}

# Repair of the merged sets
# The merged sets are repaired as the clock tree stage repairs any placed
# net, with its cell lists and the tree as built. The fillers come out
# first, or legalizing and repair find no free site.
remove_fillers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* HB*_ASAP7_75t_L}

# Kept nets
# At the top the nets that the flow keeps stay kept, but for those of the
# merged registers, which would otherwise be left unbuffered.
if {$level eq "acq_top"} {
    source flow/top/kept_nets.tcl
}
set merged_nets {}
foreach kept $merged_flops {
    set net [[$kept findITerm QN] getNet]
    lappend merged_nets $net
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match clone_merge_inverter_* [$inst getName]]} {
            lappend merged_nets [[$inst getFirstOutput] getNet]
        }
    }
}
foreach net $merged_nets {
    unset_dont_touch [get_nets [$net getName]]
}

detailed_placement
estimate_parasitics -placement
set unrepaired [worst_through $merged_flops]

if {[catch {
    repair_design
    repair_timing -setup
    detailed_placement
    check_placement
} message]} {
    fail "$label: the merged sets were not repaired: $message"
}
estimate_parasitics -placement
lappend figures "repaired" [worst_through $merged_flops]
set area_change [expr {[cell_area $block] - $built_area}]

# Limits on the repaired nets
# A merged register's nets must meet the slew, load and fanout limits after
# repair, or their slack is read off the ends of the cell tables. The pins
# are those from each kept register through the buffers and inverters after
# it to its loads.
set cone {}
foreach kept $merged_flops {
    dict set cone "[plain $kept]/QN" 1
    lassign [loads [[$kept findITerm QN] getNet] 0] found passed
    foreach cell $passed {
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] || [$term isOutputSignal]} {
                dict set cone "[plain $cell]/[[$term getMTerm] getName]" 1
            }
        }
    }
    foreach load $found {
        set term [lindex $load 0]
        if {![string match *BTerm* $term]} {
            dict set cone "[plain [$term getInst]]/[[$term getMTerm] getName]" 1
        }
    }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set broken {}
foreach line [split $limits "\n"] {
    if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> pin] && [dict exists $cone $pin]} { lappend broken $pin }
}
puts "repaired nets: [dict size $cone] pins, [llength $broken] of them over a slew, load or fanout limit"
if {[llength $broken]} {
    fail "$label: [llength $broken] pins of the repaired sets over a slew, load or fanout limit, such as [lrange $broken 0 4]"
}

# Each set alone, and the worst path through the worst set
set meeting 0
set worst_flop ""
set worst_slack inf
foreach kept $merged_flops {
    set slack [worst_through [list $kept]]
    if {$slack >= 0} { incr meeting }
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_flop $kept
    }
}
puts [format "merged and not repaired: %+.1f ps" $unrepaired]
puts [format "merged and repaired: %+.1f ps into the registers, %+.1f ps out of them" \
    [worst_through $merged_flops D] [worst_through $merged_flops QN]]
puts "worst repaired set: [plain $worst_flop]"
foreach pin {D QN} {
    report_checks -path_delay max -through [get_pins "[$worst_flop getName]/$pin"] \
        -fields {slew cap fanout} -digits 1
}

# Result
# The copies pass when every path through them meets setup as built. The
# repaired figure is the slack that one register per set would have after
# the flow's own repair, and it has no limit.
set built [lindex $figures 1]
set verdict [expr {$built >= 0 ? "pass" : "MISS"}]
set shape [expr {[llength $sizes] == 1 ? $sizes : "[lindex $sizes 0] to [lindex $sizes end]"}]
puts [format "clones %s %-16s %4d %s of %s copies, %d registers; worst setup slack %s; merged: %d loads on %d registers, %d copies removed, cell area %+.1f um2 after repair, %d of %d sets meet setup as one register  %s" \
    $level $label [dict size $cloned] [expr {[dict size $cloned] == 1 ? "set" : "sets"}] $shape [llength $flops] \
    [join [lmap {source slack} $figures { format "%s %+.1f ps" $source $slack }] ", "] \
    $moved [llength $merged_flops] $removed $area_change $meeting [llength $merged_flops] $verdict]
exit [expr {$verdict eq "pass" ? 0 : 1}]
