name,figure,value
dcb,bench_hits_per_kcycle,1896
dcb,bench_trigger_to_hit_cycles,14
dcb,cell_area_um2,333866
dcb,core_area_um2,5.2733e+06
dcb,die_area_um2,5.31254e+06
dcb,energy_per_hit_nj,0.471533
dcb,excepted_endpoints,8408
dcb,exceptions,20
dcb,hold_slack_ns,0.097421
dcb,max_delays_ns,7
dcb,period_ns,7.272
dcb,power_mw,49.5762
dcb,setup_slack_ns,0.34566
dcb,synth_cells,12585
dcb,timed_endpoints,17701
dcb,wire_length_um,1.35145e+06
dcb_eco,bench_hits_per_kcycle,1896
dcb_eco,bench_trigger_to_hit_cycles,14
dcb_eco,cell_area_um2,347664
dcb_eco,core_area_um2,5.2733e+06
dcb_eco,die_area_um2,5.31254e+06
dcb_eco,excepted_endpoints,8406
dcb_eco,exceptions,20
dcb_eco,hold_slack_ns,0.078371
dcb_eco,max_delays_ns,7
dcb_eco,period_ns,7.272
dcb_eco,power_mw,68.3971
dcb_eco,setup_slack_ns,0.398754
dcb_eco,synth_cells,12566
dcb_eco,timed_endpoints,17696
dcb_eco,wire_length_um,1.31315e+06
dcol,bench_hits_per_kcycle,1896
dcol,bench_trigger_to_hit_cycles,14
dcol,cell_area_um2,368476
dcol,core_area_um2,1.05319e+06
dcol,die_area_um2,1.07464e+06
dcol,excepted_endpoints,6694
dcol,exceptions,10
dcol,hold_slack_ns,0.088418
dcol,max_delays_ns,9.3
dcol,period_ns,7.272
dcol,power_mw,8.48329
dcol,setup_slack_ns,0.364284
dcol,synth_cells,17641
dcol,timed_endpoints,18918
dcol,wire_length_um,1.19139e+06
