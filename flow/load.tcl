# Technology, cells and macros of a level, for every layout session

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}

file mkdir $::env(REPORTS)
