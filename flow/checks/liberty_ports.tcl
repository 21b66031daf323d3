# Worst setup and hold slack at every port, of the routed level or of its Liberty view

# Constraints with the clock latency counted
# A Liberty arc to clk always counts the clock's insertion delay, so a bound
# set with -ignore_clock_latency cannot be carried into a view. With
# LATENCY_COUNTED set, the session reads a copy of the SDC without that
# option and writes only the ports that those bounds name.
set sdc $::env(SDC)
if {[info exists ::env(LATENCY_COUNTED)]} {
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set patterns {}
    set counted_lines {}
    foreach line $lines {
        if {[regexp {^\s*set_(max|min)_delay\s.*-ignore_clock_latency} $line]} {
            set found [regexp -all -inline {\[get_ports\s+([^\]]+)\]} $line]
            if {![llength $found]} {
                error "no get_ports in the bound without latency: $line"
            }
            foreach {match pattern} $found {
                lappend patterns {*}$pattern
            }
            regsub -- {\s-ignore_clock_latency} $line {} line
        }
        lappend counted_lines $line
    }
    if {![llength $patterns]} {
        error "$sdc sets no bound with -ignore_clock_latency"
    }
    set sdc [file rootname $::env(OUT)].sdc
    set sink [open $sdc w]
    puts $sink [join $counted_lines \n]
    close $sink
}

if {[info exists ::env(VIEW)]} {
    # The view as one instance in a wrapper with the same ports
    read_liberty $::env(VIEW)
    set cell [get_lib_cells */$::env(DESIGN)]
    if {![llength $cell]} {
        error "$::env(VIEW) has no cell $::env(DESIGN)"
    }
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set width 0
        if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
        }
        if {[dict exists $widths $name]} {
            set width [expr {max($width, [dict get $widths $name])}]
        }
        dict set widths $name $width
        dict set directions $name [get_property $pin direction]
    }
    set wrapper [file join $::env(WORK) view_wrapper.v]
    set out [open $wrapper w]
    puts $out "module view_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $out "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat . $name ( $name ) }]
    puts $out "  $::env(DESIGN) u_view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design view_wrapper
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    source flow/load.tcl
    read_def $::env(IN)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
}

# Slack of the worst path through each port
proc port_slack {direction port side} {
    set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side]
    if {![llength $paths]} {
        return none
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# Ports to write
set inputs [lsort [lmap port [all_inputs -no_clocks] { get_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_name $port }]]
if {[info exists patterns]} {
    set named [lmap port [get_ports $patterns] { get_name $port }]
    set inputs [lmap port $inputs { if {$port ni $named} continue; set port }]
    set outputs [lmap port $outputs { if {$port ni $named} continue; set port }]
}

set out [open $::env(OUT) w]
foreach port $inputs {
    puts $out "$port [port_slack from $port max] [port_slack from $port min]"
}
foreach port $outputs {
    puts $out "$port [port_slack to $port max] [port_slack to $port min]"
}
close $out
