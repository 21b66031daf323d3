# Power of a layout at the workload's activity, by cell group
#
# The activity comes from a sign-off power run of an earlier layout of the
# same level (ACTIVITY, its activity.tcl). Ports and registers keep their
# names from one layout to the next, so their toggle rates carry over. Pins
# that the file does not name get OpenSTA's propagated activity, which has
# no correlation between signals, so only differences between layouts read
# from the same file are judged with it.

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Workload activity
# The file gives transitions per second and the share of time high, by pin
# name with dots for slashes. Only its assignments are read.
set period [get_property [lindex [all_clocks] 0] period]
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set activity [string map {\\ {}} $name] [list $rate $duty]
    }
}
close $file
# With ANNOTATE=registers only ports and register pins take it, as they
# would on a layout synthesized anew, whose gates have new names.
set pins [get_pins -hierarchical *]
if {[info exists ::env(ANNOTATE)] && $::env(ANNOTATE) eq "registers"} {
    set pins [get_pins -of_objects [get_cells -hierarchical * -filter "is_sequential==1"]]
}
set named 0
foreach {objects option} [list $pins -pins [get_ports *] -input_ports] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {![dict exists $activity $name]} continue
        lassign [dict get $activity $name] rate duty
        set_power_activity $option $object -activity [expr {$rate * $period * 1e-12}] -duty $duty
        incr named
    }
}
puts "power: $named pins and ports take the workload's activity"

# Cells on the clock network
set block [ord::get_db_block]
set clock_cells [dict create]
set nets {}
foreach port [get_ports -quiet clk] {
    lappend nets [[sta::sta_to_db_port $port] getNet]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|CKINV)} $cell]} continue
        if {[string match ICG* $cell] && [[$pin getMTerm] getName] ne "CLK"} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $clock_cells $name]} continue
        dict set clock_cells $name 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# Groups
proc cell_group {inst cell} {
    if {[dict exists $::clock_cells $inst]} {
        return [expr {[string match ICG* $cell] ? "clock gates" : "clock buffers"}]
    }
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $cell]} { return registers }
    if {[regexp {^(BUF|INV|HB)} $cell]} {
        if {[regexp {^(hold|rebuffer|input|output|load_slew|max_|split|clone)} $inst prefix]} {
            return "buffers, $prefix"
        }
        return "buffers, synthesis"
    }
    if {[regexp {^(FILL|TAP|DECAP)} $cell]} { return fill }
    if {[regexp {^(fakeram|acq_tile)} $cell]} { return macros }
    return logic
}

set totals [dict create]
set counts [dict create]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set group [cell_group $name $cell]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict incr counts $group
    if {![dict exists $totals $group]} { dict set totals $group 0.0 }
    dict set totals $group [expr {[dict get $totals $group] + $power}]
}
set logic 0.0
foreach group [lsort [dict keys $totals]] {
    set milliwatts [expr {1e3 * [dict get $totals $group]}]
    puts [format "power: %-26s %7d cells %8.3f mW" $group [dict get $counts $group] $milliwatts]
    if {$group ne "macros"} { set logic [expr {$logic + $milliwatts}] }
}
puts [format "power: logic total %.3f mW" $logic]
