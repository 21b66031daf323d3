name,figure,value
acq_tile,bench_search_cycles,174531
acq_tile,bench_search_end_ns,243817
acq_tile,bench_search_start_ns,1430
acq_tile,cell_area_um2,6400.39
acq_tile,core_area_um2,8182.53
acq_tile,die_area_um2,8601.73
acq_tile,excepted_endpoints,0
acq_tile,exceptions,2
acq_tile,hold_slack_ns,0.007325
acq_tile,period_ns,0.6944
acq_tile,power_mw,38.3564
acq_tile,setup_slack_ns,0.028999
acq_tile,synth_cells,35572
acq_tile,timed_endpoints,31426
acq_tile,wire_length_um,163396
acq_top,bench_search_cycles,174531
acq_top,bench_search_end_ns,243817
acq_top,bench_search_start_ns,1430
acq_top,cell_area_um2,7457.93
acq_top,core_area_um2,114663
acq_top,die_area_um2,117686
acq_top,excepted_endpoints,2
acq_top,exceptions,4
acq_top,hold_slack_ns,0.006215
acq_top,max_delays_ns,0.6944
acq_top,period_ns,0.6944
acq_top,power_mw,538.066
acq_top,setup_slack_ns,0.026047
acq_top,synth_cells,37055
acq_top,timed_endpoints,41588
acq_top,wire_length_um,504168
