# ECO 1 repair of the thin flat setup paths into the configuration word

# Each bit of u_config.word takes its input through an AO32 enable mux and a
# chain of hold buffers after it. Only the sample bus bit needs that chain
# for hold, yet the late enable from smp_valid passes it as well. We take
# buffers out of each chain for as long as the bit's worst hold slack over
# every scene stays at hold_floor or more, the slowest buffers first. The
# floor is kept above the top's worst hold slack (+6.3 ps) so that no trimmed
# bit becomes the new worst hold path.
set hold_floor 10.0

# Cell delays of one path
# Returns {instance delay} for each cell output on the worst path to pin.
proc output_delays {pin args} {
    with_output_to_variable text { report_checks -to $pin -digits 2 {*}$args }
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)/Y\s+\(} $line -> delay inst]} {
            dict set delays $inst $delay
        }
    }
    return $delays
}

# Hold buffers between the mux and the register
set chains {}
foreach register [get_cells {u_config.word[*]$_DFFE_PP_}] {
    set data_pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
    set chain {}
    set pin $data_pin
    while 1 {
        set net [get_nets -of_objects $pin]
        set pins [get_pins -of_objects $net]
        if {[llength $pins] != 2} break
        set driver [lindex [lmap other $pins {
            if {[get_property $other direction] eq "output"} { set other } else { continue }
        }] 0]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        if {![string match hold* [get_full_name $inst]]} break
        lappend chain [get_full_name $inst]
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
    if {[llength $chain]} { dict set chains [get_full_name $data_pin] $chain }
}
if {![dict size $chains]} {
    error "eco1_flat: no hold chains found into u_config.word"
}
puts "eco1_flat: [dict size $chains] hold chains into u_config.word"

# Buffers to take out
# Hold delays come from the worst scene, setup delays from func_ss.
set removals {}
set trimmed {}
dict for {data_pin chain} $chains {
    set hold_slack [get_property [get_pins $data_pin] slack_min]
    set hold_delays [output_delays $data_pin -path_delay min]
    set setup_delays [output_delays $data_pin -path_delay max -scenes func_ss]
    set ranked [lsort -real -decreasing -index 1 [lmap inst $chain {
        list $inst [dict get $setup_delays $inst]
    }]]
    foreach entry $ranked {
        set inst [lindex $entry 0]
        set hold_delay [dict get $hold_delays $inst]
        if {$hold_slack - $hold_delay >= $hold_floor} {
            set hold_slack [expr {$hold_slack - $hold_delay}]
            lappend removals $inst
            dict set trimmed $data_pin 1
        }
    }
}

# Removal
# remove_buffers with an empty list strips every buffer in the design, so
# each call names exactly one buffer that was found above.
foreach inst $removals {
    set master [get_property [get_cells $inst] ref_name]
    remove_buffers [get_cells $inst]
    if {[llength [get_cells -quiet $inst]]} {
        error "eco1_flat: $inst was not removed"
    }
    puts "eco1_flat removed: $inst $master none"
}

# Smaller buffers where none could go
# In a chain that keeps every buffer, each larger buffer becomes a BUFx2 of
# its own flavour, which is kept only while the bit's hold slack stays at
# hold_floor or more. These nets are untouched, so the timer's figure is exact.
set resized {}
dict for {data_pin chain} $chains {
    if {[dict exists $trimmed $data_pin]} continue
    foreach inst $chain {
        set master [get_property [get_cells $inst] ref_name]
        if {![regexp {^BUFx([3-9]|1\d)f?_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} continue
        set smaller BUFx2_ASAP7_75t_$flavour
        replace_cell [get_cells $inst] $smaller
        if {[get_property [get_pins $data_pin] slack_min] < $hold_floor} {
            replace_cell [get_cells $inst] $master
        } else {
            lappend resized $inst
            puts "eco1_flat resized: $inst $master $smaller"
        }
    }
}
puts "eco1_flat: [llength $removals] hold buffers removed, [llength $resized] resized"
