# acq_tile, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is left free in this mode, so that its paths to the scan flops' SE
# pins and the clock gates' TE pins are timed against its port budget below.
# The functional paths through the scan muxes are timed as well, at the shift
# period, which holds more paths than the tester uses and none fewer.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival, half the shift period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
