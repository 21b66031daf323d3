# Static drop of the routed top at sign-off's resistances and feed points

source flow/load.tcl
if {$::env(IR_MODE) ni {spread lumped}} {
    error "IR_MODE is $::env(IR_MODE), not spread or lumped"
}

# Current sinks for the tiles' straps
# Each sink is a small M5 pin of one net, placed on a tile strap, so the
# solver takes its power as a current into that point of the strap.
set sink_lef $::env(REPORTS)/ir_sinks.lef
set out [open $sink_lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
    puts $out "MACRO strap_sink_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;"
    puts $out "    END\n  END $net\nEND strap_sink_$net"
}
puts $out "END LIBRARY"
close $out
read_lef $sink_lef

read_def $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's resistances
# Ohms a square on the metals and ohms a cut on the vias, set on the
# technology itself, which the solver reads in place of the LEF's values.
set resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Instance powers of the top's workload
# No Liberty is read, so an instance draws only the power set here.
set powers [dict create]
set table [open $::env(TOP_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set powers $name $total
}
close $table

# The SRAMs take the specification's estimates on top of their Liberty
# power, as sign-off does.
set sram_estimate [dict create fakeram_256x64 0.004 fakeram7_256x32 0.002]

# Tile currents by strap
set tile_power 0.0
set strap_points {}
set table [open $::env(TILE_CURRENTS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] net strap piece x y power
    lappend strap_points [list $net $strap $piece $x $y $power]
    if {$net eq "VDD"} {
        set tile_power [expr {$tile_power + $power}]
    }
}
close $table
puts [format "tile power %.3f mW, mode %s" [expr {$tile_power * 1e3}] $::env(IR_MODE)]

# Powers and parts
set parts [open $::env(REPORTS)/ir_$::env(IR_MODE)_parts.tsv w]
puts $parts "instance\tpart"
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "acq_tile"} {
        lappend tiles $inst
        continue
    }
    if {![dict exists $powers $name]} {
        error "no power for $name ($master) in $::env(TOP_POWER)"
    }
    set power [dict get $powers $name]
    if {[dict exists $sram_estimate $master]} {
        set power [expr {$power + [dict get $sram_estimate $master]}]
        puts $parts "[$inst getName]\tsram"
    }
    if {$power > 0.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}
if {[llength $tiles] == 0} {
    error "no acq_tile in the layout"
}

# Tiles
# Lumped, each tile takes its whole power as one instance, which the solver
# draws from a single node at the tile's centre, as sign-off does. Spread,
# the tile takes none itself and a sink on each piece of strap takes that
# piece's share.
foreach tile $tiles {
    if {$::env(IR_MODE) eq "lumped"} {
        set_pdnsim_inst_power -inst [$tile getName] -power $tile_power
        puts $parts "[$tile getName]\ttile"
        continue
    }
    set_pdnsim_inst_power -inst [$tile getName] -power 0.0
    puts $parts "[$tile getName]\tunloaded"
    set box [$tile getBBox]
    set width [[$tile getMaster] getWidth]
    set height [[$tile getMaster] getHeight]
    set orient [$tile getOrient]
    foreach point $strap_points {
        lassign $point net strap piece x y power
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        switch $orient {
            R0 {}
            MX { set y [expr {$height - $y}] }
            MY { set x [expr {$width - $x}] }
            R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
            default { error "tile [$tile getName] is placed $orient" }
        }
        set name [$tile getName].strap_${net}_${strap}_$piece
        set sink [odb::dbInst_create $block [[ord::get_db] findMaster strap_sink_$net] $name]
        $sink setLocation [expr {[$box xMin] + $x - 60}] [expr {[$box yMin] + $y - 60}]
        $sink setPlacementStatus FIRM
        [$sink findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst $name -power $power
        puts $parts "$name\tstrap"
    }
}
close $parts

# Feed points under the bumps
# The solver feeds a net over its block pins, so the M9 pins become plain
# straps and each feed point becomes a 1.6 um pin box, as in sign-off.
set sources [open $::env(SOURCES)]
set text [read $sources]
close $sources
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set half [expr {round(0.8 * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {![regexp -line "^sources\\.$name = \\\[(.*)\\\]\$" $text -> list]} {
        error "no feed points for $name in $::env(SOURCES)"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "$name: [llength [$pin getBoxes]] feed points"

    analyze_power_grid -net $name -voltage_file $::env(REPORTS)/ir_$::env(IR_MODE)_$name.csv
}
