name,figure,value
crs,bench_drain_cycles_per_order,53.352
crs,bench_requests_per_cycle,0.647
crs,bench_tick_to_release_cycles,9
crs,cell_area_um2,7788.43
crs,core_area_um2,97440.1
crs,die_area_um2,98831.4
crs,die_aspect_ratio,1.60174
crs,excepted_endpoints,356
crs,exceptions,10
crs,hold_slack_ns,0.008259
crs,max_delays_ns,14.952
crs,period_ns,0.952
crs,power_mw,200.852
crs,setup_slack_ns,0.031074
crs,synth_cells,37889
crs,timed_endpoints,45634
crs,wire_length_um,987759
crs_bank,bench_drain_cycles_per_order,53.352
crs_bank,bench_requests_per_cycle,0.647
crs_bank,bench_tick_to_release_cycles,9
crs_bank,cell_area_um2,4275.98
crs_bank,core_area_um2,9971.55
crs_bank,die_area_um2,10189.7
crs_bank,excepted_endpoints,0
crs_bank,exceptions,2
crs_bank,hold_slack_ns,0.014491
crs_bank,period_ns,0.952
crs_bank,power_mw,20.5088
crs_bank,setup_slack_ns,0.003583
crs_bank,synth_cells,22304
crs_bank,timed_endpoints,28721
crs_bank,wire_length_um,230572
crs_bank_eco,bench_drain_cycles_per_order,53.352
crs_bank_eco,bench_requests_per_cycle,0.647
crs_bank_eco,bench_tick_to_release_cycles,9
crs_bank_eco,cell_area_um2,4304.25
crs_bank_eco,core_area_um2,9971.55
crs_bank_eco,die_area_um2,10189.7
crs_bank_eco,excepted_endpoints,0
crs_bank_eco,exceptions,2
crs_bank_eco,hold_slack_ns,0.014528
crs_bank_eco,period_ns,0.952
crs_bank_eco,power_mw,20.528
crs_bank_eco,setup_slack_ns,0.013334
crs_bank_eco,synth_cells,23374
crs_bank_eco,timed_endpoints,28721
crs_bank_eco,wire_length_um,234550
crs_eco,bench_drain_cycles_per_order,53.352
crs_eco,bench_requests_per_cycle,0.647
crs_eco,bench_tick_to_release_cycles,9
crs_eco,cell_area_um2,7790.53
crs_eco,core_area_um2,97440.1
crs_eco,die_area_um2,98831.4
crs_eco,die_aspect_ratio,1.60174
crs_eco,excepted_endpoints,356
crs_eco,exceptions,10
crs_eco,hold_slack_ns,0.008057
crs_eco,max_delays_ns,14.952
crs_eco,period_ns,0.952
crs_eco,power_mw,201.009
crs_eco,setup_slack_ns,0.030559
crs_eco,synth_cells,38169
crs_eco,timed_endpoints,45640
crs_eco,wire_length_um,988482
