name,figure,value
dcb,bench_hits_per_kcycle,1896
dcb,bench_trigger_to_hit_cycles,14
dcb,cell_area_um2,336453
dcb,core_area_um2,5.2733e+06
dcb,die_area_um2,5.31254e+06
dcb,energy_per_hit_nj,0.48051
dcb,excepted_endpoints,8406
dcb,exceptions,20
dcb,hold_slack_ns,0.09426
dcb,max_delays_ns,7
dcb,period_ns,7.272
dcb,power_mw,50.52
dcb,setup_slack_ns,0.3964
dcb,synth_cells,12566
dcb,timed_endpoints,17696
dcb,wire_length_um,1.3663e+06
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
dcol,cell_area_um2,369401
dcol,core_area_um2,1.05319e+06
dcol,die_area_um2,1.07464e+06
dcol,excepted_endpoints,6690
dcol,exceptions,10
dcol,hold_slack_ns,0.083391
dcol,max_delays_ns,9.3
dcol,period_ns,7.272
dcol,power_mw,8.58753
dcol,setup_slack_ns,0.581311
dcol,synth_cells,17700
dcol,timed_endpoints,18906
dcol,wire_length_um,1.18356e+06
