# Clock insertion delay and skew at the register clock pins of a level, or of
# the whole hierarchy from the netlists

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {SDC MAX_SKEW_PS MAX_LATENCY_PS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set flat [info exists ::env(TOP_NETLIST)]
set inputs [expr {$flat ? [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF)] : [list $::env(IN)]}]
if {!$flat && [info exists ::env(SPEF)]} { lappend inputs $::env(SPEF) }
foreach path $inputs {
    if {![file exists $path]} { fail "$path is missing" }
}

source flow/load.tcl

# Design
if {$flat} {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier acq_top
} else {
    read_def $::env(IN)
}
set block [ord::get_db_block]

# Tree
# Buffers and inverters between the clock port and the registers. A level
# that has none has no tree yet, and its arrivals would mean nothing.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no clk port" }
set buffers 0
set gates 0
set sinks 0
set queue [list [$clock_port getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] || [regexp {^ICG} $master]} {
            if {[string match ICG* $master]} { incr gates } else { incr buffers }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } else {
            incr sinks
        }
    }
}
puts "clock network: $buffers buffers and inverters, $gates clock gates, $sinks sinks"
if {$buffers == 0} {
    fail "no clock tree: clk reaches $sinks sinks through no buffer"
}

# Timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$flat} {
    read_spef $::env(TOP_SPEF)
    foreach inst [$block getInsts] {
        if {[regexp {^(u_tile_\d+)/} [$inst getName] -> tile]} { dict set tiles $tile 1 }
    }
    foreach tile [dict keys $tiles] {
        read_spef -path $tile $::env(TILE_SPEF)
    }
} elseif {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
if {$flat || [info exists ::env(SPEF)]} {
    source flow/checks/annotation.tcl
    set missing [drivers_without_parasitics]
    puts "drivers with loads but no parasitics: [llength $missing]"
    if {[llength $missing]} { fail "no parasitics for [lrange $missing 0 9]" }
}

# Arrivals of the rising edge at every register, by group
# Macros and clock gates are no sinks of the tree.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "own registers"}]
    dict lappend arrivals $group [get_property $pin arrival_max_rise]
}
if {![dict size $arrivals]} { fail "no register clock pins" }

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {$flat} {
    dict for {group values} $arrivals {
        lassign [spread $values] low high mean
        puts [format "%-14s %6d registers, insertion %.1f to %.1f ps, mean %.1f ps" $group [llength $values] $low $high $mean]
    }
}
set all [concat {*}[dict values $arrivals]]
lassign [spread $all] low high mean
set misses 0
set skew [expr {$high - $low}]
set verdict [expr {$high <= $::env(MAX_LATENCY_PS) ? "pass" : "MISS"}]
puts [format "insertion delay: %.1f to %.1f ps, mean %.1f ps over %d registers, %s ps at most  %s" \
    $low $high $mean [llength $all] $::env(MAX_LATENCY_PS) $verdict]
incr misses [expr {$verdict eq "MISS"}]
set verdict [expr {$skew <= $::env(MAX_SKEW_PS) ? "pass" : "MISS"}]
puts [format "skew (latest minus earliest arrival): %.1f ps, %s ps at most  %s" $skew $::env(MAX_SKEW_PS) $verdict]
incr misses [expr {$verdict eq "MISS"}]
exit [expr {$misses ? 1 : 0}]
