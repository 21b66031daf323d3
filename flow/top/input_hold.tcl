# Hold margin of the paths from the top's inputs

# Flat timing of the hierarchy counts the input budgets from the register
# nearest the mean clock arrival of all registers, tiles included. At FF that
# register was 16.6 ps ahead of the top's own reference (run 047), so a path
# from an input that meets hold here by less can miss it in the hierarchy.
# These paths keep input_hold_margin, where the top's other paths keep the
# repair's margin. A path below it gets a BUFx2 in front of its last cell
# input, which only that path's branch passes, or in front of the endpoint
# where the last cell is a buffer. A load with less than 40 ps of setup
# (a BUFx2 at SS with the flat check's 9.6 ps and some room) is left to the
# repair's own margin, and the stage prints how many paths stay below.
proc repair_input_hold {margin} {
    set inserted 0
    set skipped {}
    for {set round 0} {$round < 10} {incr round} {
        set paths [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        set loads [dict create]
        foreach path $paths {
            set points [get_property $path points]
            set load [get_property [lindex $points end] pin]
            if {[llength $points] >= 3} {
                set candidate [get_property [lindex $points end-2] pin]
                set cell [get_property [get_cells -of_objects $candidate] ref_name]
                if {[get_property $candidate direction] eq "input" && ![regexp {^(BUF|INV|HB)} $cell]} {
                    set load $candidate
                }
            }
            set name [get_full_name $load]
            if {[get_property $load slack_max] < 40 || [dict exists $skipped $name]} {
                dict set skipped $name 1
                continue
            }
            dict set loads $name $load
        }
        if {![dict size $loads]} break
        # A held spare flop at the head of a scan chain takes its buffer too,
        # since the buffer leaves the flop itself as it is.
        dict for {name load} $loads {
            set cell [get_cells -of_objects $load]
            set spare [string match spare_* [get_full_name $cell]]
            if {$spare} { unset_dont_touch $cell }
            insert_buffer -load_pins $load -buffer_cell BUFx2_ASAP7_75t_L \
                -buffer_name input_hold_$inserted -net_name input_hold_net_$inserted
            if {$spare} { set_dont_touch $cell }
            incr inserted
        }
    }
    set left [llength [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $margin]]
    puts "input hold: $inserted buffers, [dict size $skipped] loads left for their setup, $left paths below $margin ps"
}
