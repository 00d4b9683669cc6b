name,figure,value
trfe-base,bench_samples_per_cycle,6
trfe-base,bench_window_end_ns,13982
trfe-base,bench_window_start_ns,10482
trfe-base,cell_area_um2,2590.87
trfe-base,core_area_um2,44231.6
trfe-base,die_area_um2,44231.6
trfe-base,excepted_endpoints,3110
trfe-base,exceptions,12
trfe-base,hold_slack_ns,0.010307
trfe-base,max_delays_ns,11
trfe-base,period_ns,1
trfe-base,power_mw,118.121
trfe-base,setup_slack_ns,0.036867
trfe-base,synth_cells,13308
trfe-base,timed_endpoints,12910
trfe-base,wire_length_um,251668
trfe-base-fix,bench_samples_per_cycle,6
trfe-base-fix,bench_window_end_ns,13982
trfe-base-fix,bench_window_start_ns,10482
trfe-base-fix,cell_area_um2,2600.53
trfe-base-fix,core_area_um2,44231.6
trfe-base-fix,die_area_um2,44231.6
trfe-base-fix,excepted_endpoints,3104
trfe-base-fix,exceptions,12
trfe-base-fix,hold_slack_ns,0.010459
trfe-base-fix,max_delays_ns,11
trfe-base-fix,period_ns,1
trfe-base-fix,power_mw,118.123
trfe-base-fix,setup_slack_ns,0.03659
trfe-base-fix,synth_cells,13252
trfe-base-fix,timed_endpoints,12911
trfe-base-fix,wire_length_um,255785
trfe-drop,bench_samples_per_cycle,6
trfe-drop,bench_window_end_ns,13982
trfe-drop,bench_window_start_ns,10482
trfe-drop,cell_area_um2,2882.8
trfe-drop,core_area_um2,44231.6
trfe-drop,die_area_um2,44231.6
trfe-drop,excepted_endpoints,3542
trfe-drop,exceptions,12
trfe-drop,hold_slack_ns,0.013592
trfe-drop,max_delays_ns,11
trfe-drop,period_ns,1
trfe-drop,power_mw,120.244
trfe-drop,setup_slack_ns,0.036963
trfe-drop,synth_cells,15015
trfe-drop,timed_endpoints,14642
trfe-drop,wire_length_um,282637
trfe-drop-fix,bench_samples_per_cycle,6
trfe-drop-fix,bench_window_end_ns,13982
trfe-drop-fix,bench_window_start_ns,10482
trfe-drop-fix,cell_area_um2,2895.15
trfe-drop-fix,core_area_um2,44231.6
trfe-drop-fix,die_area_um2,44231.6
trfe-drop-fix,excepted_endpoints,3538
trfe-drop-fix,exceptions,12
trfe-drop-fix,hold_slack_ns,0.013642
trfe-drop-fix,max_delays_ns,11
trfe-drop-fix,period_ns,1
trfe-drop-fix,power_mw,120.246
trfe-drop-fix,setup_slack_ns,0.036899
trfe-drop-fix,synth_cells,14842
trfe-drop-fix,timed_endpoints,14644
trfe-drop-fix,wire_length_um,287616
trfe_lane-base,bench_samples_per_cycle,6
trfe_lane-base,bench_window_end_ns,13982
trfe_lane-base,bench_window_start_ns,10482
trfe_lane-base,cell_area_um2,2493.79
trfe_lane-base,core_area_um2,4845.69
trfe_lane-base,die_area_um2,5152.92
trfe_lane-base,excepted_endpoints,0
trfe_lane-base,exceptions,4
trfe_lane-base,hold_slack_ns,0.010544
trfe_lane-base,period_ns,1
trfe_lane-base,power_mw,19.1614
trfe_lane-base,setup_slack_ns,0.03862
trfe_lane-base,synth_cells,16181
trfe_lane-base,timed_endpoints,8990
trfe_lane-base,wire_length_um,78804.4
trfe_lane-drop,bench_samples_per_cycle,6
trfe_lane-drop,bench_window_end_ns,13982
trfe_lane-drop,bench_window_start_ns,10482
trfe_lane-drop,cell_area_um2,2766.9
trfe_lane-drop,core_area_um2,4845.69
trfe_lane-drop,die_area_um2,5152.92
trfe_lane-drop,excepted_endpoints,0
trfe_lane-drop,exceptions,4
trfe_lane-drop,hold_slack_ns,0.01101
trfe_lane-drop,period_ns,1
trfe_lane-drop,power_mw,19.4472
trfe_lane-drop,setup_slack_ns,0.046624
trfe_lane-drop,synth_cells,17996
trfe_lane-drop,timed_endpoints,9442
trfe_lane-drop,wire_length_um,87126.5
