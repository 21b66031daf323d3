# Technology, cells and macros of the top, and its timing scenes

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Each file once; the SRAMs have one view for both corners.
set corner_libraries [dict create ss $::env(LIBS) ff $::env(LIBS_FF)]
set read_files {}
foreach lib [concat $::env(LIBS) $::env(LIBS_FF)] {
    if {$lib ni $read_files} {
        read_liberty $lib
        lappend read_files $lib
    }
}

file mkdir $::env(REPORTS)

# Modes and scenes, once the design is read
# Functional mode and scan shift, each at the slow and the fast corner. The
# shift paths between neighbouring scan flops get their hold repair in the
# shift scenes. The constraints are read again once the tree is built, so
# that the port budgets count from its mean arrival.
proc read_modes {} {
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}

proc define_scenes {} {
    foreach mode {func shift} {
        dict for {corner files} $::corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    set_mode func
}
