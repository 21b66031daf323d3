# acq_top, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is left free in this mode, so that its paths to the scan flops' SE
# pins and the clock gates' TE pins are timed against its port budget below.
# The functional paths through the scan muxes are timed as well, at the shift
# period, which holds more paths than the tester uses and none fewer.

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

# Tester ports
# The tester drives and strobes every port at half the shift period,
# rst_n included, since it is held inactive through shift and capture.
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
