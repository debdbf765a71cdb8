name,figure,value
crs,bench_drain_cycles_per_order,4.578
crs,bench_requests_per_cycle,0.564
crs,bench_tick_to_release_cycles,9
crs,cell_area_um2,19899.4
crs,core_area_um2,52115.5
crs,die_area_um2,53134.3
crs,excepted_endpoints,356
crs,exceptions,10
crs,hold_slack_ns,0.011093
crs,max_delays_ns,14.952
crs,period_ns,0.952
crs,power_mw,116.321
crs,setup_slack_ns,0.015927
crs,synth_cells,111740
crs,timed_endpoints,110226
crs,wire_length_um,1.05051e+06
