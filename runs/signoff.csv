name,figure,value
acq_tile,bench_search_cycles,174531
acq_tile,bench_search_end_ns,243817
acq_tile,bench_search_start_ns,1430
acq_tile,cell_area_um2,5740.16
acq_tile,core_area_um2,7400.81
acq_tile,die_area_um2,7799.48
acq_tile,excepted_endpoints,0
acq_tile,exceptions,1
acq_tile,hold_slack_ns,0.004809
acq_tile,period_ns,0.6944
acq_tile,power_mw,34.0092
acq_tile,setup_slack_ns,0.018377
acq_tile,synth_cells,32626
acq_tile,timed_endpoints,32489
acq_tile,wire_length_um,163451
acq_top,bench_search_cycles,174531
acq_top,bench_search_end_ns,243817
acq_top,bench_search_start_ns,1430
acq_top,cell_area_um2,7818.99
acq_top,core_area_um2,106933
acq_top,die_area_um2,109859
acq_top,excepted_endpoints,2
acq_top,exceptions,3
acq_top,hold_slack_ns,0.006637
acq_top,max_delays_ns,0.6944
acq_top,period_ns,0.6944
acq_top,power_mw,500.281
acq_top,setup_slack_ns,0.032983
acq_top,synth_cells,35270
acq_top,timed_endpoints,50740
acq_top,wire_length_um,527660
acq_top_eco1,bench_search_cycles,174531
acq_top_eco1,bench_search_end_ns,243817
acq_top_eco1,bench_search_start_ns,1430
acq_top_eco1,cell_area_um2,7461.72
acq_top_eco1,core_area_um2,106933
acq_top_eco1,die_area_um2,109859
acq_top_eco1,excepted_endpoints,2
acq_top_eco1,exceptions,4
acq_top_eco1,hold_slack_ns,0.006109
acq_top_eco1,max_delays_ns,0.6944
acq_top_eco1,period_ns,0.6944
acq_top_eco1,power_mw,501.475
acq_top_eco1,setup_slack_ns,0.034411
acq_top_eco1,synth_cells,36317
acq_top_eco1,timed_endpoints,41624
acq_top_eco1,wire_length_um,505336
