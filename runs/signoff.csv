name,figure,value
crs,bench_drain_cycles_per_order,4.094
crs,bench_requests_per_cycle,1
crs,bench_tick_to_release_cycles,9
crs,cell_area_um2,8052.46
crs,core_area_um2,97440.1
crs,die_area_um2,98831.4
crs,die_aspect_ratio,1.60174
crs,excepted_endpoints,356
crs,exceptions,10
crs,hold_slack_ns,0.00645
crs,max_delays_ns,14.952
crs,period_ns,0.952
crs,power_mw,200.952
crs,setup_slack_ns,0.016788
crs,synth_cells,39246
crs,timed_endpoints,46450
crs,wire_length_um,961755
crs_bank,bench_drain_cycles_per_order,4.094
crs_bank,bench_requests_per_cycle,1
crs_bank,bench_tick_to_release_cycles,9
crs_bank,cell_area_um2,4540.07
crs_bank,core_area_um2,9971.55
crs_bank,die_area_um2,10189.7
crs_bank,excepted_endpoints,0
crs_bank,exceptions,2
crs_bank,hold_slack_ns,0.013818
crs_bank,period_ns,0.952
crs_bank,power_mw,20.363
crs_bank,setup_slack_ns,0.036688
crs_bank,synth_cells,24761
crs_bank,timed_endpoints,28901
crs_bank,wire_length_um,256543
crs_bank_eco,bench_drain_cycles_per_order,4.094
crs_bank_eco,bench_requests_per_cycle,1
crs_bank_eco,bench_tick_to_release_cycles,9
crs_bank_eco,cell_area_um2,4569.81
crs_bank_eco,core_area_um2,9971.55
crs_bank_eco,die_area_um2,10189.7
crs_bank_eco,excepted_endpoints,0
crs_bank_eco,exceptions,2
crs_bank_eco,hold_slack_ns,0.013818
crs_bank_eco,period_ns,0.952
crs_bank_eco,power_mw,20.396
crs_bank_eco,setup_slack_ns,0.025553
crs_bank_eco,synth_cells,24540
crs_bank_eco,timed_endpoints,28901
crs_bank_eco,wire_length_um,262003
crs_eco,bench_drain_cycles_per_order,4.094
crs_eco,bench_requests_per_cycle,1
crs_eco,bench_tick_to_release_cycles,9
crs_eco,cell_area_um2,8054.56
crs_eco,core_area_um2,97440.1
crs_eco,die_area_um2,98831.4
crs_eco,die_aspect_ratio,1.60174
crs_eco,excepted_endpoints,356
crs_eco,exceptions,10
crs_eco,hold_slack_ns,0.006451
crs_eco,max_delays_ns,14.952
crs_eco,period_ns,0.952
crs_eco,power_mw,201.22
crs_eco,setup_slack_ns,0.016788
crs_eco,synth_cells,39380
crs_eco,timed_endpoints,46456
crs_eco,wire_length_um,962571
