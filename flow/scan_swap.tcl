# Plain flops to mux-D scan flops, before placement

source flow/load.tcl
read_def $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Swap
# A scan flop has extra pins, so each flop is made anew under its own name
# with the same nets. SDFHx1-3 match DFFHQNx1-3 in drive and QN output.
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[1-3])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped $master
}

dict for {master count} $swapped {
    puts "scan swap: $count $master"
}
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops"

write_def $::env(OUT)
