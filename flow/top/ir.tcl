# Static drop estimate of the placed top, fed at the bumps

source flow/load.tcl
read_def $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# M8 and M9 carry no resistance in the platform's values. These are the
# extraction rules' figures for them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro power
# The SRAMs take the specification's estimates. Each tile takes TILE_POWER_W,
# the plan's 2 W/mm2 over its area until the tile's own power replaces it.
set block [ord::get_db_block]
set macro_power [dict create fakeram_256x64 0.004 fakeram7_256x32 0.002 acq_tile $::env(TILE_POWER_W)]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

# Drop at the typical supply
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power > $::env(REPORTS)/ir_power.txt
analyze_power_grid -net VDD -vsrc $::env(REPORTS)/bumps_VDD.vsrc -voltage_file $::env(REPORTS)/ir_VDD.csv
analyze_power_grid -net VSS -vsrc $::env(REPORTS)/bumps_VSS.vsrc -voltage_file $::env(REPORTS)/ir_VSS.csv
