# Drivers that the SPEF leaves without parasitics

# A driver whose net has no load has no wire to extract, so only drivers
# with a load are returned.
proc drivers_without_parasitics {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated} $text]} {
        puts "FAIL: no parasitic annotation report"
        exit 1
    }
    set missing {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {Found \d+ unannotated} $line]} {
            set listing 1
            continue
        }
        if {[regexp {^Found } $line]} {
            set listing 0
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} {
            puts "FAIL: unannotated driver $name is neither a pin nor a port"
            exit 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend missing $name }
    }
    return $missing
}
