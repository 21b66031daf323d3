# acq_top, functional mode (ps, fF)

# Compute clock
create_clock -name clk -period 694.4 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan shift is off in this mode, which also holds every clock gate's test
# enable low.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models come at the typical corner only, so their arcs get twice
# the usual derate to stand in for the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample and configuration bus
# The channelizer abuts the west edge.
set smp_ports [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -max 280 $smp_ports
set_input_delay {*}$outside -min 0 $smp_ports

# Hand-off to tracking
# hof_ready is the one input that is not registered at its pin. It drives the
# load enables of the hof output and skid registers, which leaves about
# 328 ps for that enable tree.
set hof_out_ports [get_ports {hof_data[*] hof_valid}]
set_output_delay {*}$outside -max 345 $hof_out_ports
set_output_delay {*}$outside -min 0 $hof_out_ports
set_input_delay {*}$outside -max 345 [get_ports hof_ready]
set_input_delay {*}$outside -min 0 [get_ports hof_ready]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 347.2 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 347.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous to clk and is sampled only by the first synchronizer
# stage. Its path is bounded to one period so that a change is seen within a
# cycle, and it has no hold check because the synchronizer resolves a change
# that lands near the clock edge.
set_max_delay 694.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
