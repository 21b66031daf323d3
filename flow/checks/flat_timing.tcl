# Flat timing of the whole hierarchy in one mode and corner: the top's
# netlist with every tile's netlist, each with its own parasitics

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC MODE CORNER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(SDC)] {
    if {![file exists $path]} { fail "$path is missing (flat timing needs the routed netlists and their SPEF)" }
}

source flow/load.tcl

# Design, with the tile as a module rather than a Liberty cell
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier acq_top

# Each tile is found by its instance prefix.
set tiles {}
foreach inst [get_cells u_tile_*] {
    if {[regexp {^(u_tile_\d+)/} [get_full_name $inst] -> tile]} { dict set tiles $tile 1 }
}
set tiles [dict keys $tiles]
if {[llength $tiles] != 8} { fail "[llength $tiles] tiles linked, expected 8" }

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics, each tile's at its own instance
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
source flow/checks/annotation.tcl
set missing [drivers_without_parasitics]
set unannotated [llength $missing]
puts "drivers with loads but no parasitics: $unannotated"
if {$unannotated} { puts "  such as [lrange $missing 0 9]" }

# Port budgets from the top's own registers
# The constraints count each port's budget from the register nearest the
# mean clock arrival of all registers. Here nine in ten of those are the
# tiles', which the top's tree clocks earlier or later than its own
# registers depending on the corner, and the register picked moved by 69 ps
# at FF between two builds of the tile (run 047). The top's own sign-off
# counts the budgets from the top's registers, and so does this check: every
# port delay is set again against the top's register nearest their mean
# arrival, midway between early and late, and the tiles' registers only
# take part in the paths.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
        lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2}]]
    }
}
if {![llength $arrivals]} { fail "no clock arrival at the top's registers" }
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
set reference [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
}]] 0 1]
set written [file join $::env(REPORTS) flat_$::env(MODE)_$::env(CORNER).sdc]
file mkdir $::env(REPORTS)
write_sdc $written
set handle [open $written]
set delays {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{$reference\}\]" line]} {
        fail "a port delay without a reference pin: $line"
    }
    lappend delays $line
}
close $handle
if {![llength $delays]} { fail "no port delays in the constraints" }
unset_input_delay -clock [get_clocks clk] [all_inputs]
unset_output_delay -clock [get_clocks clk] [all_outputs]
foreach line $delays { eval $line }
puts [format "port budgets from %s, %.1f ps against the top's mean of %.1f ps over %d registers; %d port delays" \
    $reference [lindex [lsearch -exact -inline -index 0 $arrivals $reference] 1] $mean [llength $arrivals] [llength $delays]]

# Worst slacks
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
if {![regexp {(-?[\d.]+)} $setup -> setup_slack] || ![regexp {(-?[\d.]+)} $hold -> hold_slack]} {
    fail "no slack reported: $setup $hold"
}
set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 && $unannotated == 0 ? "pass" : "MISS"}]

# Setup by the levels a path crosses
# Paths between the top's own registers and ports, and paths into or out
# of a tile, are the top's to repair, and must keep CLASS_SETUP_PS at func
# SS. Paths inside a tile are the tile's and are only reported.
proc worst_endpoint {from to} {
    with_output_to_variable text {
        report_checks -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -digits 1 -format end
    }
    set worst {}
    foreach {- endpoint slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \(} $text] {
        if {$worst eq {} || $slack < [lindex $worst 1]} { set worst [list $endpoint $slack] }
    }
    return $worst
}
if {[info exists ::env(CLASS_SETUP_PS)] && $::env(MODE) eq "func" && $::env(CORNER) eq "ss"} {
    set top_registers {}
    set tile_registers {}
    foreach register [all_registers] {
        if {[string match u_tile_* [get_full_name $register]]} {
            lappend tile_registers $register
        } else {
            lappend top_registers $register
        }
    }
    set top_starts [concat $top_registers [all_inputs]]
    set top_ends [concat $top_registers [all_outputs]]
    foreach {label from to} [list "top only" $top_starts $top_ends "into a tile" $top_starts $tile_registers \
        "out of a tile" $tile_registers $top_ends "inside a tile" $tile_registers $tile_registers] {
        set worst [worst_endpoint $from $to]
        if {$worst eq {}} { fail "no path reported $label" }
        lassign $worst endpoint slack
        set class_verdict "reported"
        if {$label ne "inside a tile"} {
            set class_verdict [expr {$slack >= $::env(CLASS_SETUP_PS) ? "pass" : "MISS"}]
            if {$class_verdict eq "MISS"} { set verdict "MISS" }
        }
        puts [format "flat setup %-13s %7.1f ps at %s, %s ps at least  %s" $label $slack $endpoint \
            [expr {$label eq "inside a tile" ? "-" : $::env(CLASS_SETUP_PS)}] $class_verdict]
    }
}

puts [format "flat %-5s %-2s worst setup %7.1f ps, worst hold %7.1f ps  %s" \
    $::env(MODE) $::env(CORNER) $setup_slack $hold_slack $verdict]
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end
exit [expr {$verdict eq "pass" ? 0 : 1}]
