# Spare cells kept out of repair

# Spare gates and tie cells are held from their insertion on. Spare flops
# are held only once the clock tree is built, because the tree builder
# stops on a held register.
set spare_held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_(\w+)$} $name -> role]} continue
    if {$role eq "flop" && ![info exists ::clock_tree_built]} continue
    lappend spare_held $name
}
if {[llength $spare_held]} {
    set_dont_touch [get_cells $spare_held]
    set_dont_touch [get_nets spare_*_low]
}
puts "spares: [llength $spare_held] cells held"

# Once legal, the spare cells keep their places. Repair moves gates toward
# their pins, tie cells among them, which pulled a tile group's gates 32 um
# from its flop; a held cell is still moved.
proc fix_spare_places {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_\w+$} [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "spares: $count cells fixed in place"
}
